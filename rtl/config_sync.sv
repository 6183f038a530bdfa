// Configuration copy
module config_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             select_idle,
  input  logic [WIDTH-1:0] config_in,
  output logic [WIDTH-1:0] config_out
);

  // Follow the SPI registers between transfers
  // The SPI side writes only while spi_csn is low, so a copy taken while the synchronized select is high never
  // sees a register change. The copy then does not depend on how many writes came while the clock was stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_out <= '0;
    end else if (select_idle) begin
      config_out <= config_in;
    end
  end

endmodule
