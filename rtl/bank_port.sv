// Macro port and read-data registers
module bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_lanes,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  output logic [31:0] sram_write_mask,
  input  logic [31:0] sram_read_data,
  output logic [31:0] read_data
);

  logic       read_pending;
  logic       data_load;
  logic       data_clk;
  logic       capture_clk;
  logic [3:0] lanes;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      sram_enable <= access;
      sram_write <= access & write;
      sram_address <= address;
      read_pending <= sram_enable & ~sram_write;
    end
  end

  // Write data and byte lanes, loaded only for a write
  assign data_load = access & write;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sram_write_data <= write_data;
    lanes <= write_lanes;
  end

  assign sram_write_mask = {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};

  // Capture the macro output one cycle after the read, beside its pins
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_read_data;
  end

endmodule
