// GF(2^8) multiplier
module gf_multiplier (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [14:0] convolution;

  // Multiply as polynomials over GF(2), each coefficient one balanced XOR tree
  for (genvar d = 0; d < 15; d++) begin : g_degree
    logic [7:0] terms;

    for (genvar i = 0; i < 8; i++) begin : g_term
      if (d - i >= 0 && d - i < 8) begin : g_used
        assign terms[i] = a[i] & b[d-i];
      end else begin : g_unused
        assign terms[i] = 1'b0;
      end
    end

    assign convolution[d] = ^terms;
  end

  // Fold x^8 to x^14 back through the field polynomial
  for (genvar j = 0; j < 8; j++) begin : g_bit
    logic [7:0] folded;

    assign folded[0] = convolution[j];
    for (genvar d = 8; d < 15; d++) begin : g_fold
      assign folded[d-7] = gf_pkg::power_bit(d, j) ? convolution[d] : 1'b0;
    end

    assign product[j] = ^folded;
  end

endmodule
