// GF(2^8) inverse table
module gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  logic [7:0] table_entry [256];

  // Tabulate every inverse at elaboration
  for (genvar v = 0; v < 256; v++) begin : g_entry
    assign table_entry[v] = gf_pkg::gf_inverse(8'(v));
  end

  assign inverse = table_entry[value];

endmodule
