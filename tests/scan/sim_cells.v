// Hand models for simulation
`timescale 1ns/1ps

// Clock gates
// The latch follows the enable while CLK is low and holds it while CLK is high.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latch;

  always @*
    if (CLK === 1'b0)
      enable_latch = GATE | SCE;
    else if (CLK !== 1'b1)
      enable_latch = 1'bx;

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable_latch;

  always @*
    if (CLK === 1'b0)
      enable_latch = GATE;
    else if (CLK !== 1'b1)
      enable_latch = 1'bx;

  assign GCLK = CLK & enable_latch;
endmodule
