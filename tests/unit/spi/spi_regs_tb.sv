// SPI register unit testbench
`timescale 1ns / 1ps

module spi_regs_tb;

  localparam realtime CORE_PERIOD = 7.299;
  localparam realtime RD_PERIOD = 25.0;
  localparam realtime SPI_PERIOD = 40.0;
  localparam realtime SELECT_SETUP = 40.0;
  localparam realtime SELECT_GAP = 80.0;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime RESET_TO_SELECT = 100.0;

  localparam logic [15:0] CHIP_ID = 16'h5CA0;

  localparam logic [15:0] MARKS_MISSED_CODE = 16'h5555;
  localparam logic [15:0] LAST_TRACK_CODE = 16'hA5A5;
  localparam logic [15:0] LAST_SECTOR_CODE = 16'h3C3C;
  localparam logic [15:0] DROPPED_CODE = 16'h0F0F;
  localparam logic [15:0] STREAMED_CODE = 16'h1111;
  localparam logic [15:0] BAD_CODE = 16'h2222;
  localparam logic [15:0] CORRECTED_CODE = 16'h4444;
  localparam logic [15:0] TRAILER_CODE = 16'h8888;
  localparam logic [15:0] GROUP_CODE = 16'hF0F0;
  localparam logic [15:0] OVERRUNS_CODE = 16'h00FF;

  logic core_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rd_clock_run = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;

  logic rd_rst_n;
  logic core_rst_n;
  logic rd_reset_request_n;
  logic core_reset_request_n;
  logic spi_miso;
  logic irq;
  logic irq_clear;
  logic [2:0] irq_clear_mask;

  logic cfg_read_enable;
  logic [5:0] cfg_mark_threshold;
  logic [15:0] cfg_sector_period;
  logic [3:0] cfg_window;
  logic [3:0] cfg_coast_limit;

  logic [15:0] rd_count;
  logic [15:0] core_count;
  logic [2:0] irq_pending;
  logic [2:0] irq_event = '0;

  logic [15:0] model_control;
  logic [15:0] model_threshold;
  logic [15:0] model_period;
  logic [15:0] model_flywheel;
  logic [15:0] model_clear;

  logic [15:0] data_patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5C3, 16'h5A3C};
  logic [15:0] control_patterns [4] = '{16'hFFF9, 16'h0000, 16'h0029, 16'h0011};

  logic [15:0] rd_count_at_select;
  logic [15:0] core_count_at_select;

  int errors = 0;
  int checks = 0;
  int clear_pulses = 0;
  int read_loads = 0;

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always begin
    #(RD_PERIOD / 2);
    rd_clk = rd_clock_run ? ~rd_clk : 1'b0;
  end

  // Reset synchronizers as in the core
  reset_synchronizer u_rd_reset_sync (
    .clk         (rd_clk),
    .async_rst_n (rd_reset_request_n),
    .test_mode   (test_mode),
    .rst_n       (rd_rst_n)
  );

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_reset_request_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // Read status source
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_count <= '0;
    end else begin
      rd_count <= rd_count + 16'd1;
    end
  end

  // Core status source and pending interrupts
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_count <= '0;
    end else begin
      core_count <= core_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_pending <= '0;
    end else begin
      irq_pending <= (irq_pending & ~(irq_clear ? irq_clear_mask : 3'b000)) | irq_event;
    end
  end

  spi_regs dut (
    .spi_clk              (spi_sck),
    .rd_clk               (rd_clk),
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .rd_rst_n             (rd_rst_n),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .rd_reset_request_n   (rd_reset_request_n),
    .core_reset_request_n (core_reset_request_n),
    .spi_csn              (spi_csn),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .cfg_read_enable      (cfg_read_enable),
    .cfg_mark_threshold   (cfg_mark_threshold),
    .cfg_sector_period    (cfg_sector_period),
    .cfg_window           (cfg_window),
    .cfg_coast_limit      (cfg_coast_limit),
    .status_track         (rd_count[0]),
    .status_coasted       (rd_count[1]),
    .status_lock          (rd_count[2]),
    .status_miss_count    (rd_count[6:3]),
    .count_sectors_read   (rd_count),
    .count_marks_missed   (rd_count ^ MARKS_MISSED_CODE),
    .last_id              ({rd_count ^ LAST_TRACK_CODE, rd_count ^ LAST_SECTOR_CODE}),
    .count_dropped        (rd_count ^ DROPPED_CODE),
    .sectors_streamed     (core_count ^ STREAMED_CODE),
    .sectors_bad          (core_count ^ BAD_CODE),
    .corrected_bytes      (core_count ^ CORRECTED_CODE),
    .last_trailer         (core_count ^ TRAILER_CODE),
    .group_cycles_max     (core_count ^ GROUP_CODE),
    .overruns             (core_count ^ OVERRUNS_CODE),
    .irq_pending          (irq_pending),
    .irq_clear            (irq_clear),
    .irq_clear_mask       (irq_clear_mask),
    .irq                  (irq)
  );

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%0t ERROR %s", $realtime, what);
    end
  endtask

  function automatic logic [30:0] expected_read_config();
    return {model_control[0], model_threshold[5:0], model_period, model_flywheel[3:0], model_flywheel[7:4]};
  endfunction

  function automatic logic [30:0] read_config();
    return {cfg_read_enable, cfg_mark_threshold, cfg_sector_period, cfg_window, cfg_coast_limit};
  endfunction

  // Keep the expected register contents
  task automatic model_reset();
    model_control = 16'h0001;
    model_threshold = 16'h0004;
    model_period = 16'd5400;
    model_flywheel = 16'h0024;
    model_clear = 16'h0000;
  endtask

  task automatic model_write(input logic [6:0] address, input logic [15:0] value);
    case (address)
      7'h01: model_control = value & 16'h003F;
      7'h02: model_threshold = value & 16'h003F;
      7'h03: model_period = value;
      7'h04: model_flywheel = value & 16'h00FF;
      7'h05: model_clear = value & 16'h0007;
      default: ;
    endcase
  endtask

  function automatic logic [15:0] model_read(input logic [6:0] address);
    case (address)
      7'h00: return CHIP_ID;
      7'h01: return model_control;
      7'h02: return model_threshold;
      7'h03: return model_period;
      7'h04: return model_flywheel;
      7'h05: return model_clear;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit is_status(input logic [6:0] address);
    return (address >= 7'h10 && address <= 7'h15) || (address >= 7'h20 && address <= 7'h26);
  endfunction

  // Run one transfer of up to 25 bits as an SPI host in mode 0
  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] write_value,
                              input int bits, output logic [15:0] read_value);
    logic [24:0] frame;
    frame = {read, address, 1'b0, write_value};
    read_value = '0;
    spi_csn = 1'b0;
    rd_count_at_select = rd_count;
    core_count_at_select = core_count;
    #(SELECT_SETUP - SPI_PERIOD / 2);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[24 - i];
      #(SPI_PERIOD / 2);
      if (i >= 9) begin
        read_value[24 - i] = spi_miso;
      end else begin
        check(spi_miso === 1'b0, $sformatf("spi_miso %b before the data bits (bit %0d)", spi_miso, i));
      end
      spi_sck = 1'b1;
      if (i == 24 && !read) begin
        model_write(address, write_value);
      end
      #(SPI_PERIOD / 2);
      spi_sck = 1'b0;
      if (!read) begin
        check(spi_miso === 1'b0, "spi_miso high during a write");
      end
    end
    #(SPI_PERIOD / 2);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(SELECT_GAP);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_transfer(1'b0, address, value, 25, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1'b1, address, 16'h0000, 25, value);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] value;
    spi_read(address, value);
    check(value === expected, $sformatf("read 0x%02h gave 0x%04h, expected 0x%04h", address, value, expected));
  endtask

  // Check that a status value comes from one source cycle near the fall of spi_csn
  task automatic check_status(input logic [6:0] address, input logic [15:0] value, input bit in_reset);
    logic [15:0] count;
    logic [15:0] at_select;
    logic [15:0] distance;
    at_select = (address < 7'h20) ? rd_count_at_select : core_count_at_select;
    case (address)
      7'h10: count = {at_select[15:7], value[7:4], value[2:0]};
      7'h11: count = value;
      7'h12: count = value ^ MARKS_MISSED_CODE;
      7'h13: count = value ^ LAST_TRACK_CODE;
      7'h14: count = value ^ LAST_SECTOR_CODE;
      7'h15: count = value ^ DROPPED_CODE;
      7'h21: count = value ^ STREAMED_CODE;
      7'h22: count = value ^ BAD_CODE;
      7'h23: count = value ^ CORRECTED_CODE;
      7'h24: count = value ^ TRAILER_CODE;
      7'h25: count = value ^ GROUP_CODE;
      7'h26: count = value ^ OVERRUNS_CODE;
      default: count = at_select;
    endcase
    if (in_reset) begin
      check(value === 16'h0000, $sformatf("status 0x%02h read 0x%04h while its domain is in reset", address, value));
    end else if (address == 7'h10) begin
      distance = 16'((count[6:0] - at_select[6:0] + 7'd1) & 7'h7F);
      check(value[15:8] == 8'd0 && value[3] == 1'b0 && distance <= 16'd5,
            $sformatf("READ_STATUS 0x%04h, source count 0x%04h at select", value, at_select));
    end else if (address == 7'h20) begin
      check(value === {13'd0, irq_pending}, $sformatf("IRQ_PENDING 0x%04h, pending %b", value, irq_pending));
    end else begin
      distance = count - at_select + 16'd1;
      check(distance <= 16'd5, $sformatf("status 0x%02h read 0x%04h (count 0x%04h), source count 0x%04h at select",
                                         address, value, count, at_select));
    end
  endtask

  task automatic read_status(input logic [6:0] address, input bit in_reset);
    logic [15:0] value;
    spi_read(address, value);
    check_status(address, value, in_reset);
  endtask

  // Apply rst_n for its minimum length, released while spi_csn is high
  task automatic chip_reset();
    rst_n = 1'b0;
    spi_csn = 1'b1;
    spi_sck = 1'b0;
    #(RESET_LENGTH);
    repeat (4) @(posedge rd_clk);
    rst_n = 1'b1;
    model_reset();
    #(RESET_TO_SELECT);
  endtask

  // Copies load on the third edge after their domain releases
  task automatic wait_rd(input int cycles);
    repeat (cycles) @(posedge rd_clk);
    #1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic check_read_copy(input string what);
    check(read_config() === expected_read_config(),
          $sformatf("%s: read copy 0x%08h, expected 0x%08h", what, read_config(), expected_read_config()));
  endtask

  task automatic fire_event(input logic [2:0] mask);
    @(posedge core_clk);
    irq_event <= mask;
    @(posedge core_clk);
    irq_event <= '0;
    wait_core(1);
  endtask

  // Watch the copy: it changes only as a whole, to the last written configuration, and only after spi_csn has
  // been high at the two edges before
  logic [30:0] read_config_last;
  logic [2:0] select_seen = 3'b000;
  always @(posedge rd_clk) begin
    #0.1;
    if (!rd_rst_n) begin
      check(read_config() === 31'd0, "read copy not at its reset value in reset");
    end else if (read_config() !== read_config_last) begin
      read_loads++;
      check(read_config() === expected_read_config(),
            $sformatf("read copy changed to 0x%08h, expected 0x%08h", read_config(), expected_read_config()));
      check(select_seen[2:1] === 2'b11, "read copy changed before spi_csn had been high for two read cycles");
    end
    read_config_last = read_config();
  end

  // Sample spi_csn as it was just before the edge, since the bench may move it on an edge
  logic select_before;
  assign #0.01 select_before = spi_csn;

  always @(posedge rd_clk) begin
    select_seen <= {select_seen[1:0], select_before};
  end

  // Watch interrupt clears: one cycle each, with the written mask
  always @(posedge core_clk) begin
    if (irq_clear === 1'b1) begin
      clear_pulses++;
      check(irq_clear_mask === model_clear[2:0], $sformatf("irq_clear_mask %b, expected %b", irq_clear_mask,
                                                           model_clear[2:0]));
    end
  end

  // Watch spi_miso while spi_csn is high
  always @(spi_csn or spi_miso) begin
    #0.1;
    if (spi_csn === 1'b1 && !test_mode) begin
      check(spi_miso === 1'b0, "spi_miso high while spi_csn is high");
    end
  end

  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [15:0] value;
    logic [15:0] pattern;
    int pulses;
    int loads;

    model_reset();
    #1;

    $display("spi: first transfer after rst_n is a write, then read back");
    chip_reset();
    spi_write(7'h03, 16'hBEEF);
    expect_read(7'h03, 16'hBEEF);
    wait_rd(6);
    check_read_copy("after the first write");

    $display("spi: first transfer after rst_n is a read");
    chip_reset();
    expect_read(7'h00, CHIP_ID);
    expect_read(7'h03, 16'd5400);

    $display("spi: reset values of every register");
    for (int address = 0; address < 128; address++) begin
      spi_read(7'(address), value);
      if (is_status(7'(address))) begin
        check_status(7'(address), value, 1'b0);
      end else begin
        check(value === model_read(7'(address)), $sformatf("reset value of 0x%02h is 0x%04h", address, value));
      end
    end
    check_read_copy("defaults after rst_n");

    $display("spi: write and read back every writable register");
    for (int address = 2; address <= 5; address++) begin
      foreach (data_patterns[k]) begin
        pattern = data_patterns[k];
        spi_write(7'(address), pattern);
        expect_read(7'(address), model_read(7'(address)));
        wait_rd(6);
        check_read_copy($sformatf("after writing 0x%04h to 0x%02h", pattern, address));
      end
    end
    foreach (control_patterns[k]) begin
      pattern = control_patterns[k];
      spi_write(7'h01, pattern);
      expect_read(7'h01, pattern & 16'h003F);
      wait_rd(6);
      check_read_copy($sformatf("after writing 0x%04h to CONTROL", pattern));
    end

    $display("spi: writes to read-only and unused addresses are ignored");
    spi_write(7'h01, 16'h0001);
    spi_write(7'h02, 16'h0011);
    spi_write(7'h03, 16'h1234);
    spi_write(7'h04, 16'h0035);
    spi_write(7'h05, 16'h0002);
    wait_rd(6);
    loads = read_loads;
    pulses = clear_pulses;
    for (int address = 0; address < 128; address++) begin
      if (address < 1 || address > 5) begin
        spi_write(7'(address), 16'hFFFF);
      end
    end
    for (int address = 0; address < 128; address++) begin
      spi_read(7'(address), value);
      if (is_status(7'(address))) begin
        check_status(7'(address), value, 1'b0);
      end else begin
        check(value === model_read(7'(address)), $sformatf("0x%02h reads 0x%04h after ignored writes",
                                                           address, value));
      end
    end
    check(read_loads == loads, "read copy reloaded by an ignored write");
    check(clear_pulses == pulses, "interrupt clear sent by an ignored write");

    $display("spi: abandoned transfers write nothing");
    for (int bits = 1; bits < 25; bits++) begin
      spi_transfer(1'b0, 7'h02, 16'h002A, bits, value);
      spi_transfer(1'b0, 7'h05, 16'h0007, bits, value);
      spi_transfer(1'b1, 7'h00, 16'h0000, bits, value);
    end
    expect_read(7'h02, 16'h0011);
    expect_read(7'h05, 16'h0002);
    check(read_loads == loads, "read copy reloaded by an abandoned write");
    check(clear_pulses == pulses, "interrupt clear sent by an abandoned write");
    expect_read(7'h00, CHIP_ID);

    $display("spi: status snapshots while the sources count");
    for (int address = 16'h10; address <= 16'h15; address++) begin
      repeat (3) read_status(7'(address), 1'b0);
    end
    for (int address = 16'h20; address <= 16'h26; address++) begin
      repeat (3) read_status(7'(address), 1'b0);
    end

    $display("spi: status reads 0 while its domain is in reset");
    spi_write(7'h01, 16'h0007);
    check(rd_rst_n === 1'b0 && core_rst_n === 1'b0, "soft resets did not assert");
    for (int address = 16'h10; address <= 16'h15; address++) begin
      read_status(7'(address), 1'b1);
    end
    for (int address = 16'h21; address <= 16'h26; address++) begin
      read_status(7'(address), 1'b1);
    end
    expect_read(7'h01, 16'h0007);
    spi_write(7'h01, 16'h0001);
    wait_rd(6);
    check(rd_rst_n === 1'b1 && core_rst_n === 1'b1, "soft resets did not release");
    check_read_copy("after both soft resets");

    $display("spi: status with the read clock stopped");
    rd_clock_run = 1'b0;
    #(RD_PERIOD * 4);
    read_status(7'h11, 1'b0);
    read_status(7'h10, 1'b0);
    rd_clock_run = 1'b1;
    wait_rd(6);

    $display("spi: configure while the read domain is in soft reset");
    spi_write(7'h01, 16'h0003);
    wait_rd(2);
    check(rd_rst_n === 1'b0 && core_rst_n === 1'b1, "only the read domain should be in reset");
    check(read_config() === 31'd0, "read copy not cleared by the soft reset");
    spi_write(7'h02, 16'h0009);
    spi_write(7'h03, 16'd4321);
    spi_write(7'h04, 16'h0073);
    spi_write(7'h01, 16'h0000);
    wait_rd(6);
    check(rd_rst_n === 1'b1, "read domain did not release");
    check_read_copy("after the read soft reset");
    spi_write(7'h01, 16'h0001);
    wait_rd(6);
    check_read_copy("after enabling the read path");

    $display("spi: write while the read clock is stopped");
    rd_clock_run = 1'b0;
    #(RD_PERIOD * 2);
    spi_write(7'h02, 16'h0015);
    #(RD_PERIOD * 10);
    rd_clock_run = 1'b1;
    wait_rd(6);
    check_read_copy("after the read clock restarts");

    $display("spi: two and three writes while the read clock is stopped");
    for (int writes = 2; writes <= 3; writes++) begin
      rd_clock_run = 1'b0;
      #(RD_PERIOD * 2);
      spi_write(7'h02, 16'(writes));
      spi_write(7'h04, 16'h0055 + 16'(writes));
      if (writes == 3) begin
        spi_write(7'h03, 16'd5399);
      end
      #(RD_PERIOD * 10);
      rd_clock_run = 1'b1;
      wait_rd(6);
      check_read_copy($sformatf("after %0d writes with the read clock stopped", writes));
    end

    $display("spi: two CONTROL writes while the read clock is stopped");
    rd_clock_run = 1'b0;
    #(RD_PERIOD * 2);
    spi_write(7'h01, 16'h0000);
    spi_write(7'h01, 16'h0008);
    #(RD_PERIOD * 10);
    rd_clock_run = 1'b1;
    wait_rd(6);
    check_read_copy("after two CONTROL writes with the read clock stopped");
    check(cfg_read_enable === 1'b0, "read_enable written low while the read clock was stopped");
    spi_write(7'h01, 16'h0001);
    wait_rd(6);
    check_read_copy("after enabling the read path again");

    $display("spi: two writes after rst_n with the read clock stopped");
    rd_clock_run = 1'b0;
    #(RD_PERIOD * 2);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    model_reset();
    #(RESET_TO_SELECT);
    spi_write(7'h02, 16'h0021);
    spi_write(7'h04, 16'h0013);
    check(rd_rst_n === 1'b0, "read domain should still be in reset");
    #(RD_PERIOD * 10);
    rd_clock_run = 1'b1;
    wait_rd(6);
    check(rd_rst_n === 1'b1, "read domain did not release");
    check_read_copy("after the read clock starts");

    $display("spi: soft reset request in every cycle offset of a write");
    for (int offset = 0; offset < 8; offset++) begin
      spi_write(7'h01, 16'h0003);
      #(offset * 3.1);
      spi_write(7'h03, 16'(1000 + offset));
      spi_write(7'h01, 16'h0001);
      wait_rd(6);
      check_read_copy($sformatf("soft reset offset %0d", offset));
    end

    $display("spi: soft resets are blocked in test mode");
    test_mode = 1'b1;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    model_reset();
    #(RESET_TO_SELECT);
    spi_write(7'h01, 16'h0007);
    check(rd_reset_request_n === 1'b1 && core_reset_request_n === 1'b1, "soft reset request in test mode");
    check(rd_rst_n === 1'b1 && core_rst_n === 1'b1, "domain reset by a soft reset in test mode");
    test_mode = 1'b0;
    #1;
    check(rd_reset_request_n === 1'b0 && core_reset_request_n === 1'b0, "soft reset request without test mode");
    chip_reset();

    $display("spi: interrupt enables, events and clears");
    pulses = clear_pulses;
    spi_write(7'h01, 16'h0039);
    wait_core(4);
    check(irq === 1'b0, "irq without a pending bit");
    fire_event(3'b001);
    check(irq === 1'b1, "irq for a pending sector bit");
    expect_read(7'h20, 16'h0001);
    spi_write(7'h05, 16'h0002);
    wait_core(4);
    check(irq === 1'b1 && irq_pending === 3'b001, "clear of another bit changed the interrupt");
    spi_write(7'h05, 16'h0001);
    wait_core(4);
    check(irq === 1'b0 && irq_pending === 3'b000, "clear of the sector bit");
    fire_event(3'b110);
    check(irq === 1'b1, "irq for uncorrectable and overrun");
    spi_write(7'h01, 16'h0009);
    wait_core(4);
    check(irq === 1'b0, "irq with its enables off");
    expect_read(7'h20, 16'h0006);
    spi_write(7'h01, 16'h0021);
    wait_core(4);
    check(irq === 1'b1, "irq with the overrun enable");
    spi_write(7'h05, 16'h0007);
    wait_core(4);
    check(irq === 1'b0 && irq_pending === 3'b000, "clear of all bits");
    spi_write(7'h05, 16'h0007);
    spi_write(7'h05, 16'h0004);
    check(clear_pulses == pulses + 5, $sformatf("%0d clear pulses for 5 writes", clear_pulses - pulses));

    $display("spi: enables written during a core soft reset");
    chip_reset();
    spi_write(7'h01, 16'h0005);
    spi_write(7'h01, 16'h0019);
    spi_write(7'h01, 16'h003D);
    check(core_rst_n === 1'b0, "core domain should be in reset");
    spi_write(7'h01, 16'h0039);
    wait_core(6);
    fire_event(3'b100);
    check(irq === 1'b1, "overrun enable lost across a core soft reset");
    spi_write(7'h05, 16'h0004);
    wait_core(4);
    check(irq === 1'b0, "irq after the clear");

    $display("spi: rst_n in the middle of a transfer");
    spi_csn = 1'b0;
    #(SELECT_SETUP - SPI_PERIOD / 2);
    for (int i = 0; i < 12; i++) begin
      spi_mosi = i[0];
      #(SPI_PERIOD / 2);
      spi_sck = 1'b1;
      #(SPI_PERIOD / 2);
      spi_sck = 1'b0;
    end
    chip_reset();
    expect_read(7'h01, 16'h0001);
    expect_read(7'h05, 16'h0000);
    spi_write(7'h02, 16'h003F);
    expect_read(7'h02, 16'h003F);
    wait_rd(6);
    check_read_copy("after rst_n in a transfer");

    $display("spi: %0d checks, %0d read copy loads, %0d clear pulses", checks, read_loads, clear_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
