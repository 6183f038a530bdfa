// Chip smoke testbench
`timescale 1ns / 1ps

module chip_smoke_tb;

  localparam realtime CORE_PERIOD = 7.299;
  localparam realtime RD_PERIOD = 25.0;
  localparam realtime SPI_PERIOD = 40.0;
  localparam realtime SELECT_SETUP = 40.0;
  localparam realtime SELECT_GAP = 80.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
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

  wire rd_gate;
  wire rd_acq;
  wire rd_sector;
  wire ob_clk;
  wire [15:0] ob_data;
  wire spi_miso;
  wire irq;
  wire [3:0] scan_out;

  int errors = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RD_PERIOD / 2) rd_clk = ~rd_clk;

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

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("%0t ERROR %s", $realtime, what);
    end
  endtask

  // Run one 25-bit transfer as an SPI host in mode 0
  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] write_value,
                              output logic [15:0] read_value);
    logic [24:0] frame;
    frame = {read, address, 1'b0, write_value};
    read_value = '0;
    spi_csn = 1'b0;
    #(SELECT_SETUP - SPI_PERIOD / 2);
    for (int i = 0; i < 25; i++) begin
      spi_mosi = frame[24 - i];
      #(SPI_PERIOD / 2);
      if (i >= 9) begin
        read_value[24 - i] = spi_miso;
      end
      spi_sck = 1'b1;
      #(SPI_PERIOD / 2);
      spi_sck = 1'b0;
    end
    #(SPI_PERIOD / 2);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(SELECT_GAP);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] value;
    spi_transfer(1'b1, address, 16'h0000, value);
    check(value === expected, $sformatf("read 0x%02h gave 0x%04h, expected 0x%04h", address, value, expected));
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_transfer(1'b0, address, value, unused);
  endtask

  task automatic check_outputs(input string when);
    check(rd_gate === 1'b0 && rd_acq === 1'b0 && rd_sector === 1'b0,
          $sformatf("read channel outputs %b%b%b %s", rd_gate, rd_acq, rd_sector, when));
    check(ob_clk === 1'b0 && ob_data === 16'h0000, $sformatf("bus %b 0x%04h %s", ob_clk, ob_data, when));
    check(irq === 1'b0, $sformatf("irq %b %s", irq, when));
    check(spi_miso === 1'b0, $sformatf("spi_miso %b %s", spi_miso, when));
    check(scan_out === 4'b0000, $sformatf("scan_out %b %s", scan_out, when));
  endtask

  initial begin
    #(200us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #1;
    $display("smoke: rst_n for 100 ns and 4 read cycles");
    rst_n = 1'b0;
    #100;
    repeat (4) @(posedge rd_clk);
    #1;
    check_outputs("in reset");
    rst_n = 1'b1;
    #100;
    check_outputs("after reset");

    $display("smoke: first transfer writes MARK_THRESHOLD, then read back");
    spi_write(7'h02, 16'h0003);
    expect_read(7'h02, 16'h0003);
    check(dut.u_core.cfg_mark_threshold === 6'd3, "threshold did not reach the read path");

    $display("smoke: CHIP_ID and reset values");
    expect_read(7'h00, 16'h5CA0);
    expect_read(7'h01, 16'h0001);
    expect_read(7'h03, 16'd5400);
    expect_read(7'h04, 16'h0024);
    expect_read(7'h10, 16'h0004);
    expect_read(7'h11, 16'h0000);
    expect_read(7'h20, 16'h0000);
    expect_read(7'h21, 16'h0000);

    $display("smoke: soft resets of both domains");
    spi_write(7'h01, 16'h0007);
    repeat (4) @(posedge rd_clk);
    #1;
    check_outputs("in soft reset");
    spi_write(7'h01, 16'h0001);
    expect_read(7'h01, 16'h0001);
    repeat (10) @(posedge rd_clk);
    #1;
    check_outputs("after soft reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
