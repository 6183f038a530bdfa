// Reset and unknown-value bench of scarba_chip
`timescale 1ns/1ps

module xprop_tb;

  localparam real core_period = 7.299;
  localparam real rd_period = 25.0;
  localparam real spi_period = 40.0;
  localparam real reset_length = 300.0;
  localparam real sample_delay = 0.5;
  localparam int idle_cycles = 200;
  localparam int port_count = 11;
  localparam int not_known = -1000000;

  logic core_clk = 1'b0;
  logic rst_n = 1'bx;
  logic rd_clk = 1'b0;
  logic [5:0] rd_data = '0;
  logic rd_lock = 1'b1;
  logic rd_defect = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire rd_gate, rd_acq, rd_sector, ob_clk, spi_miso, irq;
  wire [15:0] ob_data;
  wire [3:0] scan_out;

  scarba_chip dut (
    .core_clk, .rst_n, .rd_clk, .rd_data, .rd_lock, .rd_defect, .rd_gate, .rd_acq, .rd_sector,
    .ob_clk, .ob_data, .spi_sck, .spi_csn, .spi_mosi, .spi_miso, .irq, .test_mode, .scan_en,
    .scan_in, .scan_out
  );

  // Clocks
  // rd_clk starts a quarter period late so that its edges never meet core_clk's at time zero.
  always #(core_period / 2) core_clk = ~core_clk;
  initial begin
    #(rd_period / 4);
    forever #(rd_period / 2) rd_clk = ~rd_clk;
  end

  // Channel bits
  // Random bits change 5 ns after each rising edge of rd_clk, inside the port's hold and setup window.
  int seed = 1;
  always @(posedge rd_clk) begin
    #5.0;
    rd_data = $random(seed);
  end

  // Checked ports
  // ob_data is zero between bursts and a word during one, and spi_miso is zero while spi_csn is
  // high, so both are checked at every sample. scan_out is checked in functional mode too.
  function automatic logic [15:0] port_value(input int port);
    case (port)
      0: return {15'd0, rd_gate};
      1: return {15'd0, rd_acq};
      2: return {15'd0, rd_sector};
      3: return {15'd0, ob_clk};
      4: return ob_data;
      5: return {15'd0, spi_miso};
      6: return {15'd0, irq};
      default: return {15'd0, scan_out[port - 7]};
    endcase
  endfunction

  function automatic string port_name(input int port);
    case (port)
      0: return "rd_gate";
      1: return "rd_acq";
      2: return "rd_sector";
      3: return "ob_clk";
      4: return "ob_data";
      5: return "spi_miso";
      6: return "irq";
      default: return $sformatf("scan_out[%0d]", port - 7);
    endcase
  endfunction

  // Count core_clk cycles, from the release of rst_n once it comes
  int cycle = 0;
  int release_cycle = 0;
  bit released = 1'b0;
  always @(posedge core_clk)
    cycle++;

  // Sample every port shortly after each edge of any clock and of spi_csn
  // An output changes only on one of those edges, so the samples see every value it settles to.
  int known_from [port_count];
  int unknown_samples [port_count];
  int failures = 0;
  string forced_port = "";
  initial
    for (int port = 0; port < port_count; port++) begin
      known_from[port] = not_known;
      unknown_samples[port] = 0;
    end

  task automatic sample();
    for (int port = 0; port < port_count; port++) begin
      logic [15:0] value = port_value(port);
      if (!$isunknown(value)) begin
        if (known_from[port] == not_known)
          known_from[port] = cycle;
      end else begin
        known_from[port] = not_known;
        if (released) begin
          if (unknown_samples[port] < 3)
            $display("xprop: %0t ps, cycle %0d after reset, %s is %b", $time, cycle - release_cycle,
              port_name(port), value);
          unknown_samples[port]++;
        end
      end
    end
  endtask

  always @(core_clk) begin
    #(sample_delay);
    sample();
  end
  always @(rd_clk) begin
    #(sample_delay);
    sample();
  end
  always @(spi_sck or spi_csn) begin
    #(sample_delay);
    sample();
  end

  // Read one register over SPI in mode 0
  // spi_mosi changes 10 ns after each rising edge, and spi_miso is sampled 1 ns before the rising
  // edge that follows its launch.
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [24:0] frame;
    frame = {1'b1, address, 1'b0, 16'h0000};
    data = 'x;
    spi_csn = 1'b0;
    spi_mosi = frame[24];
    #50.0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      spi_sck = 1'b1;
      #10.0;
      if (bit_index < 24)
        spi_mosi = frame[23 - bit_index];
      #(spi_period / 2 - 10.0);
      spi_sck = 1'b0;
      #(spi_period / 2 - 1.0);
      if (bit_index >= 8 && bit_index < 24)
        data[23 - bit_index] = spi_miso;
      #1.0;
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
  endtask

  // Read a register and compare it with its expected value where one is known
  task automatic check_read(input logic [6:0] address, input logic [15:0] expected, input bit compare);
    logic [15:0] data;
    spi_read(address, data);
    $display("xprop: SPI read 0x%02h gives 0x%04h at cycle %0d", address, data, cycle - release_cycle);
    if ($isunknown(data)) begin
      $display("xprop: FAIL register 0x%02h reads unknown bits", address);
      failures++;
    end else if (compare && data !== expected) begin
      $display("xprop: FAIL register 0x%02h reads 0x%04h, expected 0x%04h", address, data, expected);
      failures++;
    end
  endtask

  initial begin
    int forced_cycle;

    // Assert rst_n after power-up and hold it low with every clock running
    // rst_n starts unknown and falls 1 ns in, so every flop with an asynchronous reset sees the edge.
    #1.0;
    rst_n = 1'b0;
    $display("xprop: rst_n low for %.0f ns with core_clk, rd_clk and random channel bits running",
      reset_length);
    #(reset_length);
    rst_n = 1'b1;
    released = 1'b1;
    release_cycle = cycle;
    $display("xprop: rst_n released, checking every control output");

    // Force one port unknown for a few cycles when asked, to see the check fail
    if ($value$plusargs("force_unknown=%s", forced_port))
      fork
        begin
          repeat (100) @(posedge core_clk);
          $display("xprop: forcing %s unknown for 4 cycles", forced_port);
          if (forced_port == "rd_acq")
            force dut.rd_acq = 1'bx;
          else if (forced_port == "irq")
            force dut.irq = 1'bx;
          else begin
            $display("xprop: FAIL no port %s to force", forced_port);
            failures++;
          end
          repeat (4) @(posedge core_clk);
          release dut.rd_acq;
          release dut.irq;
        end
      join_none

    // Read registers from each domain
    #150.0;
    check_read(7'h00, 16'h5CA0, 1'b1);
    check_read(7'h01, 16'h0001, 1'b1);
    check_read(7'h10, 16'h0000, 1'b0);
    check_read(7'h20, 16'h0000, 1'b1);
    repeat (idle_cycles) @(posedge core_clk);
    #1.0;

    // Report each port
    $display("xprop: %0d core_clk cycles after reset", cycle - release_cycle);
    for (int port = 0; port < port_count; port++) begin
      if (unknown_samples[port] > 0) begin
        $display("xprop: FAIL %-12s unknown in %0d samples after reset", port_name(port),
          unknown_samples[port]);
        failures++;
      end else if (known_from[port] == not_known) begin
        $display("xprop: FAIL %-12s never known", port_name(port));
        failures++;
      end else begin
        $display("xprop: %-12s known from cycle %0d", port_name(port), known_from[port] - release_cycle);
      end
    end
    if (failures == 0)
      $display("xprop: PASS");
    else
      $display("xprop: FAIL %0d check(s)", failures);
    $finish;
  end

endmodule
