// GF(2^8) inverter
module gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  localparam logic [63:0] TO_COMPOSITE = gf_pkg::composite_matrix();
  localparam logic [63:0] FROM_COMPOSITE = gf_pkg::standard_matrix();

  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [3:0] norm_table [16];
  logic [7:0] composite_inverse;

  // Change into the inverter field as high z + low
  assign composite = gf_pkg::gf_scale(value, TO_COMPOSITE);
  assign high = composite[7:4];
  assign low = composite[3:0];

  // Invert through the norm high^2 lambda + high low + low^2, which lies in GF(16)
  assign norm = gf_pkg::nibble_multiply(gf_pkg::nibble_multiply(high, high), gf_pkg::COMPOSITE_LAMBDA)
              ^ gf_pkg::nibble_multiply(high, low)
              ^ gf_pkg::nibble_multiply(low, low);

  for (genvar v = 0; v < 16; v++) begin : g_norm
    assign norm_table[v] = gf_pkg::nibble_inverse(4'(v));
  end

  assign norm_inverse = norm_table[norm];
  assign composite_inverse = {gf_pkg::nibble_multiply(high, norm_inverse),
                              gf_pkg::nibble_multiply(high ^ low, norm_inverse)};

  // Change back
  assign inverse = gf_pkg::gf_scale(composite_inverse, FROM_COMPOSITE);

endmodule
