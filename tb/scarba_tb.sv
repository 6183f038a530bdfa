// Scarba-ODC chip testbench
`timescale 1ns/1ps

module scarba_tb;
  import scarba_code_pkg::*;
  import scarba_model_pkg::*;

  logic core_clk = 0;
  logic rst_n = 1;
  logic rd_clk = 0;
  logic [5:0] rd_data = 6'b100100;
  logic rd_lock = 1;
  logic rd_defect = 0;
  wire rd_gate;
  wire rd_acq;
  wire rd_sector;
  wire ob_clk;
  wire [15:0] ob_data;
  logic spi_sck = 0;
  // Start spi_csn low, so that it rises with the first rst_n. The SPI transfer reset then has a falling edge,
  // which a simulator needs to apply an asynchronous reset from a random start.
  logic spi_csn = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  wire irq;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  wire [3:0] scan_out;

  scarba_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rd_clk    (rd_clk),
    .rd_data   (rd_data),
    .rd_lock   (rd_lock),
    .rd_defect (rd_defect),
    .rd_gate   (rd_gate),
    .rd_acq    (rd_acq),
    .rd_sector (rd_sector),
    .ob_clk    (ob_clk),
    .ob_data   (ob_data),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Let the macro pin monitors judge only after reset has acted
  always @(bus_monitor_on)
    pin_watch = bus_monitor_on;

  always @(negedge rst_n)
    pin_restart();

  // ---------------------------------------------------------------------
  // Checks

  channel_model model = new();

  int checks_passed = 0;
  int checks_failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (checks_failed <= 60)
        $display("CHECK FAILED at %0.3f ns: %s", $realtime, what);
      else if (checks_failed == 61)
        $display("CHECK FAILED: further failures not printed");
    end
  endfunction

  function automatic void progress(string text);
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  real core_period = 7.299;
  real core_high;
  realtime core_rise_time = 0;
  longint core_edges = 0;
  bit core_clk_run = 1;
  bit rd_clk_run = 1;
  bit rd_follows_core = 0;
  realtime rd_rise_time = 0;
  int rd_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.299;
    core_high = $floor(core_period * 500.0) / 1000.0;
    #1.0;
    forever begin
      if (!core_clk_run)
        wait (core_clk_run);
      core_rise_time = $realtime;
      core_edges++;
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  // rd_clk stops low when rd_clk_run falls, and copies core_clk in test mode
  initial begin
    #3.0;
    forever begin
      if (rd_follows_core) begin
        @(posedge core_clk);
        rd_rise_time = $realtime;
        rd_edges++;
        rd_clk = 1;
        @(negedge core_clk);
        rd_clk = 0;
      end else if (rd_clk_run) begin
        rd_rise_time = $realtime;
        rd_edges++;
        rd_clk = 1;
        #12.5;
        rd_clk = 0;
        #12.5;
      end else begin
        wait (rd_clk_run || rd_follows_core);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Channel driver and read-output monitor

  bit stream_request = 0;
  bit streaming = 0;
  int stream_base = 0;
  int stream_limit = 0;
  byte obs_gate [];
  byte obs_acq [];
  byte obs_sector [];
  realtime edge_time [];
  bit read_monitor_on = 0;

  always @(negedge rd_clk) begin
    int s;
    if (stream_request) begin
      stream_base = rd_edges + 1;
      streaming = 1;
      stream_request = 0;
    end
    s = rd_edges + 1 - stream_base;
    if (streaming && s >= 0 && s < model.stream_cycles) begin
      rd_data <= model.cycle_data(s);
      rd_lock <= model.cycle_lock[s];
      rd_defect <= model.cycle_defect[s];
    end else begin
      rd_data <= 6'b100100;
      rd_lock <= idle_lock;
      rd_defect <= 0;
    end

    // pad values after the last rising edge
    s = rd_edges - stream_base;
    if (streaming && s >= 0 && s < obs_gate.size()) begin
      obs_gate[s] = rd_gate;
      obs_acq[s] = rd_acq;
      obs_sector[s] = rd_sector;
    end else if (read_monitor_on && !read_outputs_free) begin
      check(!rd_gate && !rd_acq && !rd_sector, "rd_gate, rd_acq and rd_sector low outside a stream");
    end
  end

  bit idle_lock = 1;
  bit read_outputs_free = 0;

  always @(posedge rd_clk) begin
    int s;
    s = rd_edges - stream_base;
    if (streaming && s >= 0 && s < edge_time.size())
      edge_time[s] = $realtime;
  end

  // Read outputs change only on a rising edge of rd_clk
  always @(rd_gate or rd_acq or rd_sector) begin
    if (read_monitor_on)
      check($realtime == rd_rise_time, "read outputs change only at a rising edge of rd_clk");
  end

  // ---------------------------------------------------------------------
  // Output bus monitor

  bit bus_monitor_on = 0;
  bit ob_clk_previous = 0;
  logic [15:0] ob_data_previous = 0;
  bit burst_active = 0;
  int idle_cycles = 1000;
  logic [15:0] burst_buffer [$];
  realtime burst_start_time;
  int burst_next = 0;
  int worst_latency = 0;
  bit truncation_allowed = 0;
  int bursts_done = 0;
  realtime burst_end_time = 0;
  logic [15:0] seen_header [$];
  logic [15:0] seen_trailer [$];
  logic [15:0] every_header [$];
  logic [15:0] seen_words [$];

  // scoreboard of the core registers
  int score_streamed = 0;
  int score_bad = 0;
  int score_corrected = 0;
  logic [15:0] score_trailer = 0;
  logic [2:0] score_pending = 0;
  int score_overruns = 0;
  realtime history_time [$];
  int history_streamed [$];
  int history_bad [$];
  int history_corrected [$];
  int history_trailer [$];
  int history_pending [$];
  int history_overruns [$];
  realtime irq_settle_time = 0;
  bit irq_wrong = 0;
  logic [15:0] control_mirror = 16'h0001;

  function automatic void record_history();
    history_time.push_back($realtime);
    history_streamed.push_back(score_streamed);
    history_bad.push_back(score_bad);
    history_corrected.push_back(score_corrected);
    history_trailer.push_back(score_trailer);
    history_pending.push_back(score_pending);
    history_overruns.push_back(score_overruns);
  endfunction

  function automatic void clear_score();
    score_streamed = 0;
    score_bad = 0;
    score_corrected = 0;
    score_trailer = 0;
    score_pending = 0;
    score_overruns = 0;
    score_decoded = 0;
    group_cycles_read = 0;
    record_history();
  endfunction

  function automatic void unsettle_irq(real nanoseconds);
    if ($realtime + nanoseconds > irq_settle_time)
      irq_settle_time = $realtime + nanoseconds;
  endfunction

  always @(ob_clk or ob_data) begin
    if (bus_monitor_on)
      check($realtime == core_rise_time, "ob_clk and ob_data change only at a rising edge of core_clk");
  end

  always @(irq) begin
    if (bus_monitor_on)
      check($realtime == core_rise_time, "irq changes only at a rising edge of core_clk");
  end

  always @(negedge core_clk) begin
    bit clock_now;
    logic [15:0] data_now;
    clock_now = ob_clk;
    data_now = ob_data;
    if (bus_monitor_on) begin
      if (clock_now && !ob_clk_previous) begin
        if (!burst_active) begin
          check(idle_cycles + 1 >= 16, $sformatf("ob_clk low for 16 core_clk cycles between bursts (%0d)", idle_cycles + 1));
          burst_active = 1;
          burst_buffer.delete();
          burst_start_time = core_rise_time;
          truncation_allowed = 0;
          measure_latency();
        end
        burst_buffer.push_back(data_now);
        if (burst_buffer.size() > BURST_WORDS)
          check(0, "burst longer than 1,042 words");
      end else if (!clock_now && ob_clk_previous) begin
        check(data_now == ob_data_previous || (data_now == 0 && truncation_allowed),
              "ob_data stable through the falling edge of ob_clk");
        idle_cycles = 0;
        if (burst_buffer.size() == BURST_WORDS) begin
          burst_active = 0;
          finish_burst(0);
        end
      end else if (!clock_now && !ob_clk_previous) begin
        if (burst_active) begin
          burst_active = 0;
          finish_burst(1);
        end
        check(data_now == 0, "ob_data zero between bursts");
        idle_cycles++;
      end else begin
        check(0, "ob_clk high for two core_clk cycles");
      end

      // irq follows the pending bits and their enables
      if ($realtime > irq_settle_time) begin
        bit irq_ok;
        irq_ok = (irq == ((score_pending & control_mirror[5:3]) != 0));
        if (irq_ok || !irq_wrong)
          check(irq_ok, $sformatf("irq %0d with pending %b and enables %b", irq, score_pending, control_mirror[5:3]));
        irq_wrong = !irq_ok;
      end
    end
    ob_clk_previous = clock_now;
    ob_data_previous = data_now;
  end

  function automatic void measure_latency();
    burst_expectation b;
    int latency;
    if (burst_next >= model.bursts.size())
      return;
    b = model.bursts[burst_next];
    if (b.last_bit_cycle < 0 || b.last_bit_cycle >= edge_time.size())
      return;
    latency = int'($ceil((burst_start_time - edge_time[b.last_bit_cycle]) / core_period));
    if (latency > worst_latency)
      worst_latency = latency;
    check(latency <= 1600, $sformatf("sector %0d latency %0d core_clk cycles within 1,600", b.number, latency));
  endfunction

  // Show where a burst differs: word, block, codewords and whether the block was erased
  function automatic void list_differences(burst_expectation b, int base);
    int shown;
    shown = 0;
    foreach (burst_buffer[w]) begin
      if (burst_buffer[w] != b.words[base + w] && shown < 16) begin
        int block;
        block = (w >= 1 && w <= 1040) ? (2 * w - 2) / 20 : -1;
        $display("    word %0d is %h, expected %h: block %0d, codewords %0d and %0d%s", w, burst_buffer[w],
                 b.words[base + w], block, (2 * w - 2) % 20, (2 * w - 1) % 20,
                 (block >= 0 && b.sector.block_erased[block]) ? ", erased" : "");
        shown++;
      end
    end
  endfunction

  function automatic void finish_burst(bit truncated);
    burst_expectation b;
    int match;
    int first_difference;
    int difference_word;

    // every whole burst, expected or not
    if (!truncated && burst_buffer.size() > 0)
      every_header.push_back(burst_buffer[0]);
    if (burst_next >= model.bursts.size()) begin
      check(0, $sformatf("unexpected burst of %0d words, header %h", burst_buffer.size(),
                         burst_buffer.size() > 0 ? burst_buffer[0] : 16'h0));
      return;
    end
    b = model.bursts[burst_next];
    burst_next++;

    if (truncated) begin
      check(b.truncatable, $sformatf("burst of sector %0d cut off after %0d words", b.number, burst_buffer.size()));
    end

    // compare with every candidate
    match = -1;
    first_difference = BURST_WORDS;
    difference_word = 0;
    for (int c = 0; c < b.candidates && match < 0; c++) begin
      int differs;
      differs = -1;
      foreach (burst_buffer[w])
        if (differs < 0 && burst_buffer[w] != b.words[c * BURST_WORDS + w])
          differs = w;
      if (differs < 0)
        match = c;
      else if (differs < first_difference || c == 0) begin
        first_difference = differs;
        difference_word = c * BURST_WORDS + differs;
      end
    end
    if (match >= 0) begin
      check(1, "burst contents");
    end else begin
      check(0, $sformatf("burst of sector %0d: word %0d is %h, expected %h (trailer %h, expected %h)",
                         b.number, first_difference, burst_buffer[first_difference], b.words[difference_word],
                         burst_buffer[burst_buffer.size() - 1], b.words[BURST_WORDS - 1]));
      list_differences(b, difference_word - first_difference);
      match = 0;
    end
    if (truncated)
      return;

    progress($sformatf("burst of sector %0d: header %h trailer %h", b.number, burst_buffer[0], burst_buffer[BURST_WORDS - 1]));
    burst_end_time = $realtime;
    bursts_done++;
    score_streamed = (score_streamed + 1) & 'hffff;
    if (burst_buffer[BURST_WORDS - 1][9:5] != 0) begin
      score_bad = (score_bad + 1) & 'hffff;
      score_pending[1] = 1;
    end
    score_corrected += b.corrected[match];
    if (score_corrected > 'hffff)
      score_corrected = 'hffff;
    score_trailer = burst_buffer[BURST_WORDS - 1];
    if (score_trailer[4:0] <= PARITY)
      score_decoded++;
    seen_header.push_back(burst_buffer[0]);
    seen_trailer.push_back(score_trailer);
    foreach (burst_buffer[w])
      seen_words.push_back(burst_buffer[w]);
    score_pending[0] = 1;
    record_history();
    unsettle_irq(200.0 * core_period);
  endfunction

  // ---------------------------------------------------------------------
  // SPI host

  bit spi_busy = 0;
  bit fall_read_pending = 0;
  bit fall_core_pending = 0;
  realtime spi_effect_time;
  realtime spi_select_time;

  // One process drives every transfer
  bit spi_request = 0;
  bit spi_request_read;
  int spi_request_address;
  logic [15:0] spi_request_data;
  int spi_request_bits;
  logic [15:0] spi_result;

  initial begin
    logic [24:0] frame;
    logic [15:0] early;
    forever begin
      wait (spi_request);
      frame = {spi_request_read, 7'(spi_request_address), 1'b0, spi_request_data};
      spi_result = 0;
      spi_csn = 0;
      spi_select_time = $realtime;
      spi_mosi = frame[24];
      #40.0;
      for (int i = 0; i < spi_request_bits; i++) begin
        spi_sck = 1;
        if (i == 24) begin
          spi_effect_time = $realtime;
          if (fall_read_pending)
            check_outputs_fall(1, 0, "a read soft reset");
          if (fall_core_pending) begin
            check_outputs_fall(0, 1, "a core soft reset");
            unsettle_irq(1000.0);
          end
          fall_read_pending = 0;
          fall_core_pending = 0;
        end
        #20.0;
        spi_sck = 0;
        if (i + 1 < 25)
          spi_mosi = frame[23 - i];
        if (i >= 8 && i < 24)
          early[23 - i] = spi_miso;
        #19.5;
        if (i == 7 && spi_request_read)
          check(spi_miso == 0, "spi_miso low in the turnaround bit");
        if (i >= 8 && i < 24)
          spi_result[23 - i] = spi_miso;
        #0.5;
      end
      if (spi_request_read && spi_request_bits == 25)
        check(early == spi_result, "spi_miso stable from 20 ns after its launching edge");
      #20.0;
      spi_csn = 1;
      spi_mosi = 0;
      #5.0;
      if (bus_monitor_on)
        check(spi_miso == 0, "spi_miso low while spi_csn is high");
      #75.0;
      spi_request = 0;
    end
  end

  task automatic spi_transfer(input bit read, input int address, input logic [15:0] write_data,
                              output logic [15:0] read_data, input int bits = 25);
    wait (!spi_busy);
    spi_busy = 1;
    spi_request_read = read;
    spi_request_address = address;
    spi_request_data = write_data;
    spi_request_bits = bits;
    spi_request = 1;
    wait (!spi_request);
    read_data = spi_result;
    spi_busy = 0;
  endtask

  logic [15:0] config_mirror [0:5] = '{16'h5ca0, 16'h0001, 16'h0004, 16'd5400, 16'h0024, 16'h0000};
  bit irq_clear_written = 0;

  function automatic void reset_mirror();
    config_mirror = '{16'h5ca0, 16'h0001, 16'h0004, 16'd5400, 16'h0024, 16'h0000};
    control_mirror = 16'h0001;
    irq_clear_written = 0;
  endfunction

  task automatic spi_write(int address, logic [15:0] value);
    logic [15:0] ignored;
    if (address == IRQ_CLEAR || address == CONTROL)
      unsettle_irq(1300.0 + 100.0 * core_period);
    spi_transfer(0, address, value, ignored);
    case (address)
      CONTROL: config_mirror[1] = value & 16'h003f;
      MARK_THRESHOLD: config_mirror[2] = value & 16'h003f;
      SECTOR_PERIOD: config_mirror[3] = value;
      FLYWHEEL: config_mirror[4] = value & 16'h00ff;
      IRQ_CLEAR: begin
        irq_clear_written = 1;
        score_pending = score_pending & ~value[2:0];
        record_history();
        unsettle_irq(100.0 * core_period);
      end
      default: ;
    endcase
    if (address == CONTROL) begin
      control_mirror = value & 16'h003f;
      unsettle_irq(100.0 * core_period);
      if (value[2])
        pin_restart();
    end
  endtask

  // Expected value of a register read from the snapshot on
  task automatic spi_check(int address, string what = "");
    logic [15:0] value;
    realtime select;
    int cycle;
    spi_transfer(1, address, 16'h0000, value);
    select = spi_select_time;
    cycle = rd_edges - stream_base;
    check_register(address, value, select, cycle - 40 + 3, what);
  endtask

  task automatic spi_masked(int address, logic [15:0] mask, logic [15:0] expected, string what);
    logic [15:0] value;
    spi_transfer(1, address, 16'h0000, value);
    check((value & mask) == (expected & mask), $sformatf("register %02h reads %h, expected %h under mask %h %s",
                                                         address, value, expected, mask, what));
  endtask

  task automatic spi_expect(int address, logic [15:0] expected, string what = "");
    logic [15:0] value;
    spi_transfer(1, address, 16'h0000, value);
    check(value == expected, $sformatf("register %02h reads %h, expected %h %s", address, value, expected, what));
  endtask

  function automatic void check_register(int address, logic [15:0] value, realtime select, int cycle, string what);
    bit ok;
    string expected;
    ok = 0;
    expected = "";
    if (address <= 5) begin
      if (address == IRQ_CLEAR && irq_clear_written) begin
        ok = 1;
      end else begin
        ok = (value == config_mirror[address]);
        expected = $sformatf(" %h", config_mirror[address]);
      end
    end else if (address >= 'h10 && address <= 'h15) begin
      if (!streaming || cycle < 4 || cycle + 4 >= model.stream_cycles) begin
        ok = 1;
        expected = "(no stream)";
        if (address == 'h10)
          ok = value[0] == 0;
      end else begin
        for (int c = cycle - 4; c <= cycle + 4; c++) begin
          int low;
          int high;
          model.read_register(address, c, low, high);
          if (value >= low && value <= high)
            ok = 1;
          expected = {expected, $sformatf(" %0h..%0h", low, high)};
        end
      end
    end else if (address >= 'h20 && address <= 'h26) begin
      realtime from;
      realtime to;
      from = select - 300.0;
      to = select + 60.0;
      for (int i = history_time.size() - 1; i >= 0; i--) begin
        int candidate;
        if (history_time[i] > to)
          continue;
        case (address)
          'h20: candidate = history_pending[i];
          'h21: candidate = history_streamed[i];
          'h22: candidate = history_bad[i];
          'h23: candidate = history_corrected[i];
          'h24: candidate = history_trailer[i];
          'h26: candidate = history_overruns[i];
          default: candidate = -1;
        endcase
        if (address == 'h25)
          break;
        if (value == candidate)
          ok = 1;
        expected = {expected, $sformatf(" %h", candidate)};
        if (history_time[i] <= from)
          break;
      end
      if (address == 'h25) begin
        ok = (value >= 120 && value <= 256 && value >= group_cycles_read) || (value == 0 && score_decoded == 0);
        expected = $sformatf(" %0d to 256", group_cycles_read > 120 ? group_cycles_read : 120);
        if (ok && value > group_cycles_read)
          group_cycles_read = value;
        if (value > group_cycles_worst)
          group_cycles_worst = value;
      end
    end else begin
      ok = (value == 0);
      expected = "0000";
    end
    check(ok, $sformatf("register %02h reads %h, expected%s %s", address, value, expected, what));
  endfunction

  int score_decoded = 0;
  int group_cycles_read = 0;
  int group_cycles_worst = 0;

  // ---------------------------------------------------------------------
  // Resets

  task automatic chip_reset(real low_ns);
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
    reset_mirror();
    clear_score();
    unsettle_irq(20.0 * core_period);
  endtask

  // Outputs fall at the first clock edge after a reset asserts
  task automatic check_outputs_fall(bit read_domain, bit core_domain, string what);
    fork
      begin
        if (read_domain) begin
          #0.1;
          @(posedge rd_clk);
          #0.5;
          check(!rd_gate && !rd_acq && !rd_sector, {"read outputs low after the first rd_clk edge of ", what});
        end
      end
      begin
        if (core_domain) begin
          #0.1;
          @(posedge core_clk);
          #0.5;
          check(!ob_clk && ob_data == 0, {"ob_clk and ob_data low after the first core_clk edge of ", what});
          check(!irq, {"irq low after the first core_clk edge of ", what});
        end
      end
    join_none
  endtask

  // ---------------------------------------------------------------------
  // Scheduled actions during a stream

  localparam int ACT_WRITE = 0;
  localparam int ACT_READ = 1;
  localparam int ACT_RESET = 2;
  localparam int ACT_WRITE_READ = 3;
  localparam int ACT_EXPECT = 4;

  typedef struct {
    int cycle;
    int kind;
    int address;
    int data;
    real delay;
    string what;
  } action_t;
  action_t actions [$];

  // A write takes effect at the rising rd_clk edge of the given cycle, plus the delay
  function automatic void schedule_write(int cycle, int address, int data, real delay = 7.0);
    action_t a;
    write_t w;
    a.cycle = cycle - 40;
    a.kind = ACT_WRITE;
    a.address = address;
    a.data = data;
    a.delay = delay;
    a.what = "";
    actions.push_back(a);
    w.cycle = cycle;
    w.address = address;
    w.data = data;
    model.writes.push_back(w);
  endfunction

  // Read a register in the stream and check the bits under the mask against a fixed value
  function automatic void schedule_expect(int cycle, int address, logic [15:0] mask, logic [15:0] value, string what);
    action_t a;
    a.cycle = cycle;
    a.kind = ACT_EXPECT;
    a.address = address;
    a.data = {mask, value};
    a.delay = 3.0;
    a.what = what;
    actions.push_back(a);
  endfunction

  function automatic void schedule_read(int cycle, int address, string what = "");
    action_t a;
    a.cycle = cycle;
    a.kind = ACT_READ;
    a.address = address;
    a.data = 0;
    a.delay = 3.0;
    a.what = what;
    actions.push_back(a);
  endfunction

  // rst_n low at the given cycle for 100.5 ns, then a write and read-back 100 ns after it rises
  function automatic void schedule_chip_reset(int cycle, real delay, int control_after);
    action_t a;
    write_t w;
    a.cycle = cycle;
    a.kind = ACT_RESET;
    a.address = CONTROL;
    a.data = control_after;
    a.delay = delay;
    a.what = "";
    actions.push_back(a);
    w.cycle = cycle;
    w.address = CHIP_RESET;
    w.data = 6;
    model.writes.push_back(w);
    w.cycle = cycle + 48;
    w.address = CONTROL;
    w.data = control_after;
    model.writes.push_back(w);
  endfunction

  task automatic run_actions();
    actions.sort() with (item.cycle);
    foreach (actions[i]) begin
      action_t a;
      a = actions[i];
      wait (rd_edges - stream_base >= a.cycle);
      #(a.delay);
      if (a.kind == ACT_WRITE)
        check(rd_edges - stream_base <= a.cycle + 2, $sformatf("write to %02h starts on time at cycle %0d (%0d)",
                                                                a.address, a.cycle, rd_edges - stream_base));
      case (a.kind)
        ACT_WRITE: begin
          spi_write_with_checks(a.address, a.data);
        end
        ACT_READ: begin
          spi_check(a.address, a.what);
        end
        ACT_EXPECT: begin
          spi_masked(a.address, a.data[31:16], a.data[15:0], a.what);
        end
        ACT_RESET: begin
          truncation_allowed = 1;
          check_outputs_fall_rst();
          chip_reset(100.5);
          unsettle_irq(200.0 * core_period);
          #100.0;
          spi_write(CONTROL, a.data);
          spi_check(CONTROL, "in the second transfer after rst_n");
          spi_check('h00, "after rst_n");
        end
        default: ;
      endcase
    end
  endtask

  task automatic check_outputs_fall_rst();
    fork
      begin
        #0.1;
        @(posedge rd_clk);
        #0.5;
        check(!rd_gate && !rd_acq && !rd_sector, "read outputs low after the first rd_clk edge of rst_n");
      end
      begin
        #0.1;
        @(posedge core_clk);
        #0.5;
        check(!ob_clk && ob_data == 0 && !irq, "ob_clk, ob_data and irq low after the first core_clk edge of rst_n");
      end
    join_none
  endtask

  // A write to CONTROL that asserts a soft reset also checks the outputs at the next edge
  task automatic spi_write_with_checks(int address, int data);
    logic [15:0] previous_control;
    previous_control = control_mirror;
    if (address == CONTROL) begin
      fall_read_pending = data[1] && !previous_control[1];
      fall_core_pending = data[2] && !previous_control[2];
      if (fall_core_pending)
        truncation_allowed = 1;
    end
    spi_write(address, data);
    if (address == CONTROL && data[2] && !previous_control[2])
      clear_score();
    if (address == CONTROL && (data[2] || previous_control[2]))
      unsettle_irq(200.0 * core_period);
  endtask

  // ---------------------------------------------------------------------
  // Stream execution


  bit auto_disabled = 0;
  bit keep_flywheel = 0;

  task automatic run_stream(string name);
    sector_record last;
    int period;

    // model the stream from the configuration in force
    if (auto_disabled && !control_mirror[0])
      spi_write(CONTROL, control_mirror | 16'h0001);
    auto_disabled = 0;
    for (int a = 0; a <= 5; a++)
      model.initial_config[a] = config_mirror[a];
    model.model_read_path();

    // stop the flywheel after the last sector, so it does not coast past the stream
    last = null;
    foreach (model.sectors[i])
      if (model.sectors[i].mark_cycle < model.stream_cycles - model.tail_cycles - 50)
        last = model.sectors[i];
    if (last != null && !keep_flywheel) begin
      period = model.config_value(SECTOR_PERIOD, last.mark_cycle + 2);
      for (int cycle = last.end_cycle + 12; cycle < last.mark_cycle + period - 12; cycle++) begin
        if (slot_free(cycle - 40)) begin
          schedule_write(cycle, CONTROL, model.config_value(CONTROL, last.end_cycle) & 16'hfffe, 9.0);
          auto_disabled = 1;
          break;
        end
      end
    end
    model.model_read_path();
    model.model_core();
    check_schedule(name);
    run_stream_modelled(name);
  endtask

  // Each transfer takes 45 rd_clk cycles, so actions must start at least 46 cycles apart
  function automatic bit slot_free(int start);
    foreach (actions[i])
      if (actions[i].cycle > start - ((actions[i].kind == ACT_RESET) ? 150 : 46) && actions[i].cycle < start + 46)
        return 0;
    return 1;
  endfunction

  function automatic void check_schedule(string name);
    actions.sort() with (item.cycle);
    for (int i = 1; i < actions.size(); i++)
      check(actions[i].cycle - actions[i - 1].cycle >= ((actions[i - 1].kind == ACT_RESET) ? 150 : 46),
            $sformatf("stream %s: actions at cycles %0d and %0d do not overlap", name, actions[i - 1].cycle, actions[i].cycle));
  endfunction

  // One process runs every stream
  bit stream_job = 0;
  string stream_job_name;
  bit actions_done;
  bit overruns_done;

  task automatic run_stream_modelled(string name);
    stream_job_name = name;
    stream_job = 1;
    wait (!stream_job);
  endtask

  initial begin
    int total;
    realtime deadline;
    string name;
    forever begin
      wait (stream_job);
      name = stream_job_name;
      foreach (model.model_messages[i])
        $display("MODEL: %s", model.model_messages[i]);
      check(model.model_errors == 0, $sformatf("stream %s is modelled without doubt", name));
      describe_sectors();
      progress($sformatf("stream %s: %0d cycles, %0d sectors, %0d bursts expected", name, model.stream_cycles,
                         model.sectors.size(), model.bursts.size()));

      total = model.exp_gate.size();
      obs_gate = new[total];
      obs_acq = new[total];
      obs_sector = new[total];
      edge_time = new[total];
      burst_next = 0;
      for (int i = 0; i < total; i++) begin
        obs_gate[i] = ANY;
        obs_acq[i] = ANY;
        obs_sector[i] = ANY;
      end

      // drive the channel and the actions
      actions_done = 0;
      overruns_done = 0;
      stream_request = 1;
      wait (streaming);
      fork
        begin
          run_actions();
          actions_done = 1;
        end
        begin
          overrun_events();
          overruns_done = 1;
        end
      join_none
      wait (rd_edges - stream_base >= total);

      // let the last bursts finish
      deadline = $realtime + 40000.0;
      while ((burst_next < model.bursts.size() || burst_active) && $realtime < deadline)
        #1000.0;
      #2000.0;
      wait (actions_done && overruns_done);
      streaming = 0;
      check(burst_next == model.bursts.size(), $sformatf("stream %s: %0d of %0d bursts seen", name, burst_next, model.bursts.size()));
      compare_read_outputs(name);
      actions.delete();
      stream_job = 0;
    end
  end

  task automatic overrun_events();
    foreach (model.overrun_cycle[i]) begin
      int cycle;
      cycle = model.overrun_cycle[i];
      wait (rd_edges - stream_base >= cycle - 100);
      unsettle_irq(200.0 * 25.0);
      wait (rd_edges - stream_base >= cycle + 100);
      score_overruns++;
      score_pending[2] = 1;
      record_history();
    end
  endtask

  int worst_mark_acq = 0;
  bit phase_seen [6] = '{default: 0};

  function automatic void compare_read_outputs(string name);
    int mismatches;
    string first;
    mismatches = 0;
    first = "";
    for (int e = 0; e < model.exp_gate.size(); e++) begin
      bit bad;
      bad = (model.exp_gate[e] != ANY && obs_gate[e] != model.exp_gate[e]) ||
            (model.exp_acq[e] != ANY && obs_acq[e] != model.exp_acq[e]) ||
            (model.exp_sector[e] != ANY && obs_sector[e] != model.exp_sector[e]);
      if (bad) begin
        if (mismatches < 12) begin
          string around;
          around = "";
          for (int d = -34; d <= 3; d++)
            if (e + d >= 0 && e + d < obs_acq.size())
              around = {around, $sformatf(" %0d%0d%0d%0d", e + d >= 3 && e + d - 3 < model.stream_cycles ?
                                          model.cycle_lock[e + d - 3] : 1'b1, obs_gate[e + d], obs_acq[e + d], model.exp_acq[e + d])};
          $display("  cycle %0d: gate %0d acq %0d sector %0d, expected %0d %0d %0d; from 8 before, rd_lock 3 earlier, gate, acq, expected acq:%s",
                   e, obs_gate[e], obs_acq[e], obs_sector[e], model.exp_gate[e], model.exp_acq[e], model.exp_sector[e], around);
        end
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("stream %s: rd_gate, rd_acq and rd_sector in every cycle (%0d cycles differ)",
                                     name, mismatches));

    // one pulse for each coasted sector
    foreach (model.pulse_from[i]) begin
      int pulses;
      pulses = 0;
      for (int e = model.pulse_from[i]; e <= model.pulse_to[i]; e++)
        if (e >= 0 && e < obs_sector.size() && obs_sector[e] == 1)
          pulses++;
      check(pulses == 1, $sformatf("stream %s: one rd_sector pulse for a coasted sector near cycle %0d (%0d)",
                                   name, model.pulse_from[i], pulses));
    end

    // mark to rd_acq, counted in rd_clk edges
    foreach (model.sectors[i]) begin
      int mark;
      if (model.sectors[i].coasted)
        continue;
      mark = model.sectors[i].mark_cycle;
      if (mark < 1 || obs_acq[mark] == 1)
        continue;
      for (int e = mark; e < mark + 12 && e < obs_acq.size(); e++) begin
        if (obs_acq[e] == 1) begin
          int count;
          count = e - mark + 1;
          if (count > worst_mark_acq)
            worst_mark_acq = count;
          phase_seen[(model.sectors[i].first_bit) % 6] = 1;
          check(count == 4, $sformatf("sector %0d: rd_acq high after the fourth edge from the mark (%0d)",
                                      model.sectors[i].number, count));
          break;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Sector helpers

  int sector_number = 0;

  function automatic sector_plan new_sector();
    sector_plan p;
    p = new();
    p.fill($urandom_range(16'hffff, 0), $urandom_range(3, 0), sector_number);
    sector_number = (sector_number + 1) & 'hff;
    return p;
  endfunction

  // Erase blocks: 0 by rd_defect, 1 by rd_lock, 2 by a broken resync
  function automatic void erase(sector_plan p, int block, int how);
    p.erase_block.push_back(block);
    p.erase_how.push_back(how);
    p.avoid[block] = 1;
    if (how == 2)
      p.resync_destroy[block] = 1;
  endfunction

  function automatic void erase_random(sector_plan p, int count, int how);
    int placed;
    placed = 0;
    while (placed < count) begin
      int k;
      k = $urandom_range(119, 1);
      if (!p.avoid[k] && !p.avoid[k - 1] && (k == 119 || !p.avoid[k + 1])) begin
        erase(p, k, how);
        placed++;
      end
    end
  endfunction

  function automatic void begin_stream(int lead_in);
    model.clear_stream();
    model.push_filler(lead_in * 6);
  endfunction

  // Apply the rd_defect and rd_lock erasures of every plan
  function automatic void end_stream(int tail);
    model.finish_stream(tail);
    foreach (model.plans[i]) begin
      sector_plan p;
      p = model.plans[i];
      foreach (p.erase_block[j]) begin
        int first;
        first = p.block_first_bit[p.erase_block[j]];
        if (p.erase_how[j] == 0)
          model.set_defect_bits(first + 60, first + 70);
        else if (p.erase_how[j] == 1)
          model.set_lock_low_bits(first + 30, first + 200);
      end
      foreach (p.flag_from[j]) begin
        if (p.flag_kind[j] == 0)
          model.set_defect_bits(p.flag_from[j], p.flag_to[j]);
        else
          model.set_lock_low_bits(p.flag_from[j], p.flag_to[j]);
      end
    end
  endfunction

  function automatic int stream_cycle_now();
    return model.stream_bits.size() / 6;
  endfunction

  // ---------------------------------------------------------------------
  // Common start

  task automatic start_chip();
    // Give rst_n a falling edge, because a simulator applies an asynchronous reset only on its edge
    #1.0;
    rst_n = 0;
    spi_csn = 1;
    reset_mirror();
    clear_score();
    unsettle_irq(4.0 * core_period);
    #150.0;
    read_monitor_on = 1;
    bus_monitor_on = 1;
    #50.0;
    rst_n = 1;
    unsettle_irq(50.0 * core_period);
    #100.0;
  endtask

  `include "scarba_tests.svh"

  // ---------------------------------------------------------------------
  // Run control

  string test_name;
  string test_names [$];
  int seed;
  real watchdog_us;
  realtime watchdog_end = 3.0e6;

  // A run may chain several tests, as in +test=slip,open
  initial begin
    coding::init_tables();
    model.core_period_ns = core_period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    progress($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period));
    split_names(test_name, test_names);
    foreach (test_names[i]) begin
      case (test_names[i])
        "workload": test_workload();
        "limits": test_limits();
        "coast": test_coast();
        "slip": test_slip();
        "open": test_open();
        "spi": test_spi();
        "config": test_config();
        "reset_read": test_reset_read();
        "reset_core": test_reset_core();
        "reset_all": test_reset_all();
        "defect": test_defect();
        "id_copies": test_id_copies();
        "false_mark": test_false_mark();
        "model_case": test_model_case();
        "config_stopped": test_config_stopped();
        "coast_early": test_coast_early();
        "coast_am1_damaged": test_coast_am1_damaged();
        "am_split_cycle": test_am_split_cycle();
        "coast_shift_id": test_coast_shift_id();
        "coast_shift_vfo": test_coast_shift_vfo();
        "resync_mark": test_resync_mark();
        "fifo_reset_phase": test_fifo_reset_phase();
        default: check(0, {"unknown test ", test_names[i]});
      endcase
    end
    finish_run();
  end

  // Watchdog on simulated time, which a long test extends
  initial begin
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_end = watchdog_us * 1000.0;
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    check(0, "watchdog: the test did not finish in time");
    finish_run();
  end

  function automatic void finish_run();
    if ($test$plusargs("macro_pins") || pin_monitors > 0) begin
      $display("- macro pins: %0d clock edges, %0d receive writes, %0d corrections, %0d reads, %0d violations",
               pin_cycles, pin_receive_writes, pin_corrections, pin_reads, pin_errors);
      check(pin_monitors == 9, $sformatf("a pin monitor at each of the nine macros (%0d)", pin_monitors));
      check(pin_cycles > 0 && pin_errors == 0, $sformatf("macro pins without a violation (%0d)", pin_errors));
    end else begin
      $display("- macro pins: not monitored in this build");
    end
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
