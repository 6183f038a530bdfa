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

  // The inverter works in GF((2^4)^2): GF(16) modulo y^4 + y + 1, extended by z^2 + z + 9. Alpha
  // maps to 8'h2F, the root of the field polynomial that needs the fewest XORs in both basis changes.
  localparam logic [3:0] COMPOSITE_LAMBDA = 4'h9;
  localparam logic [7:0] ALPHA_IMAGE = 8'h2F;

  // Multiply two elements of GF(16)
  function automatic logic [3:0] nibble_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] convolution;
    convolution = 7'd0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        convolution[i+k] = convolution[i+k] ^ (a[i] & b[k]);
      end
    end
    return {convolution[3] ^ convolution[6],
            convolution[2] ^ convolution[5] ^ convolution[6],
            convolution[1] ^ convolution[4] ^ convolution[5],
            convolution[0] ^ convolution[4]};
  endfunction

  // Invert an element of GF(16), zero for zero
  function automatic logic [3:0] nibble_inverse(input logic [3:0] a);
    logic [3:0] value;
    value = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (nibble_multiply(a, 4'(b)) == 4'd1) begin
        value = 4'(b);
      end
    end
    return value;
  endfunction

  // Multiply two elements of the inverter field, high nibble the coefficient of z
  function automatic logic [7:0] composite_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high_product;
    high_product = nibble_multiply(a[7:4], b[7:4]);
    return {high_product ^ nibble_multiply(a[7:4], b[3:0]) ^ nibble_multiply(a[3:0], b[7:4]),
            nibble_multiply(high_product, COMPOSITE_LAMBDA) ^ nibble_multiply(a[3:0], b[3:0])};
  endfunction

  // Tabulate the change into the inverter field, column k holding the image of alpha^k
  function automatic logic [63:0] composite_matrix();
    logic [63:0] matrix;
    logic [7:0] column;
    column = 8'h01;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        matrix[8*j + k] = column[j];
      end
      column = composite_multiply(column, ALPHA_IMAGE);
    end
    return matrix;
  endfunction

  // Tabulate the change back, column j holding the element whose image is bit j
  function automatic logic [63:0] standard_matrix();
    logic [63:0] forward;
    logic [63:0] matrix;
    logic [7:0] image;
    logic [7:0] element;
    forward = composite_matrix();
    matrix = 64'd0;
    for (int x = 1; x < 256; x++) begin
      element = 8'(x);
      image = gf_scale(element, forward);
      for (int j = 0; j < 8; j++) begin
        if (image == 8'(1 << j)) begin
          for (int b = 0; b < 8; b++) begin
            matrix[8*b + j] = element[b];
          end
        end
      end
    end
    return matrix;
  endfunction

endpackage
