// Status snapshot for SPI reads
module status_snapshot #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             spi_csn,
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] snapshot,
  output logic             select_idle
);

  // Synchronize the SPI select
  synchronizer #(
    .WIDTH (1)
  ) u_select_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (spi_csn),
    .data_out (select_idle)
  );

  // Follow the status between transfers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (select_idle) begin
      snapshot <= status;
    end
  end

endmodule
