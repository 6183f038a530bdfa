// SRAM macro pin monitor

module macro_pin_monitor (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic [31:0] A_BM
);
  import scarba_model_pkg::*;

  int buffer = -1;
  int macro = -1;

  // Take the buffer and macro from the instance path, which a flat netlist keeps in its escaped names
  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        for (int j = i + key.len(); j < path.len(); j++)
          if (path[j] >= "0" && path[j] <= "9")
            return path[j] - "0";
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    buffer = index_after(path, "g_buffer");
    macro = index_after(path, "g_bank");
    if (buffer >= 0 && buffer < 3 && macro >= 0 && macro < 3)
      pin_monitors++;
    else
      $display("CHECK FAILED: no buffer and macro in the instance path %s", path);
  end

  always @(posedge A_CLK)
    if (pin_watch && pin_monitors == 9)
      pin_cycle(buffer, macro, A_MEN, A_WEN, A_REN, A_ADDR, A_BM);

endmodule

// Watch the pins of every sector buffer macro, in RTL and in netlists alike
bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_pin_monitor u_pin_monitor (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR),
  .A_BM   (A_BM)
);
