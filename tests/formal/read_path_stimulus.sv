// Read path miter on one sector without AMs
module read_path_stimulus (
  input logic clk
);

  localparam logic [47:0] SM_PATTERN = 48'b010000000001000001000000000010100000010000000000;

  logic [6:0] cycle;
  logic [5:0] rd_data;

  // Count cycles from the reset cycle, and stop at the last
  initial cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 7'd127) begin
      cycle <= cycle + 7'd1;
    end
  end

  // Send a sector mark in cycles 2 to 9, ending at bit 5 of the cycle, and zeros after it, which match
  // no AM, so the three AM windows of the sector close empty
  always_comb begin
    rd_data = '0;
    for (int k = 0; k < 8; k++) begin
      if (cycle == 7'(k + 2)) begin
        rd_data = SM_PATTERN[47 - 6 * k -: 6];
      end
    end
  end

  read_path_miter u_miter (
    .clk                (clk),
    .rst_n              (1'b1),
    .rd_data            (rd_data),
    .rd_lock            (1'b1),
    .rd_defect          (1'b0),
    .cfg_read_enable    (1'b1),
    .cfg_mark_threshold (6'd4),
    .cfg_sector_period  (16'd5400),
    .cfg_window         (4'd4),
    .cfg_coast_limit    (4'd2)
  );

endmodule
