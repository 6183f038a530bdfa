// Sector buffer macro model with pin checks

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // Macro 2 of a buffer holds words 512 to 599 only
  localparam logic [7:0] LAST_ADDRESS_BANK_2 = 8'd87;

  logic [31:0] memory [0:255];
  bit          bank_2 = 0;
  bit          armed = 0;
  int          early_edges = 0;

  // Take the bank from the instance path, which a flat netlist keeps in its escaped names
  initial begin
    string path;
    string key;
    path = $sformatf("%m");
    key = "g_bank";
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len(); j++)
          if (path[j] >= "0" && path[j] <= "9") begin
            bank_2 = (path[j] == "2");
            break;
          end
        break;
      end
  end

  // Write the masked bits, and pass the written word to A_DOUT when A_REN is also high
  always @(posedge A_CLK) begin
    logic [31:0] word;
    if (A_MEN && A_WEN) begin
      word = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      memory[A_ADDR] <= word;
      if (A_REN)
        A_DOUT <= word;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  // Check the pins once A_MEN was low at an edge, or from the 16th edge. Until reset has acted, a start from
  // all ones can hold A_MEN high.
  always @(posedge A_CLK) begin
    if (armed && A_MEN && A_REN == A_WEN)
      $error("A_MEN high with A_WEN %0d and A_REN %0d at %0.3f ns", A_WEN, A_REN, $realtime);
    if (armed && A_MEN && bank_2 && A_ADDR > LAST_ADDRESS_BANK_2)
      $error("A_MEN high at address %0d of bank 2 at %0.3f ns", A_ADDR, $realtime);
    if (!armed) begin
      early_edges++;
      armed = !A_MEN || early_edges >= 16;
    end
  end

endmodule
