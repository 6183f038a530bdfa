// GF(2^8) constant functions
package gf_pkg;

  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;

  // Multiply two field elements
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLYNOMIAL[7:0] : 8'h00);
    end
    return product;
  endfunction

  // Raise alpha to a power
  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < (exponent % 255 + 255) % 255; i++) begin
      value = gf_multiply(value, 8'h02);
    end
    return value;
  endfunction

  // Find the multiplicative inverse, zero for zero
  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < 254; i++) begin
      value = gf_multiply(value, a);
    end
    return value;
  endfunction

  // Test one bit of alpha to a power
  function automatic logic power_bit(input int exponent, input int position);
    logic [7:0] value;
    value = gf_power(exponent);
    return value[position];
  endfunction

  // Tabulate multiplication by a constant, row j holding the input bits that make product bit j
  function automatic logic [63:0] scale_matrix(input logic [7:0] factor);
    logic [63:0] matrix;
    logic [7:0] column;
    for (int k = 0; k < 8; k++) begin
      column = gf_multiply(gf_power(k), factor);
      for (int j = 0; j < 8; j++) begin
        matrix[8*j + k] = column[j];
      end
    end
    return matrix;
  endfunction

  // Multiply by a constant given as its matrix, one balanced XOR tree a bit
  function automatic logic [7:0] gf_scale(input logic [7:0] a, input logic [63:0] matrix);
    logic [7:0] product;
    for (int j = 0; j < 8; j++) begin
      product[j] = ^(a & matrix[8*j +: 8]);
    end
    return product;
  endfunction

  // Multiply by an operand given as its powers, three XOR levels a bit
  function automatic logic [7:0] gf_multiply_powers(input logic [7:0] a, input logic [63:0] powers);
    logic [7:0] terms;
    logic [7:0] product;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        terms[i] = a[i] & powers[8*i + j];
      end
      product[j] = ^terms;
    end
    return product;
  endfunction

endpackage
