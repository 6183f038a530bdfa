// GF(2^8) multiplier
module gf_multiplier (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Multiply by shift and add, which synthesis flattens into one XOR tree a bit
  assign product = gf_pkg::gf_multiply(a, b);

endmodule
