// Bond pad model for simulation
`timescale 1ns/1ps

module bondpad_70x70 (pad);
  inout pad;
endmodule
