// Scan shift bench of scarba_chip
`timescale 1ns/1ps

module scan_tb;

  localparam int chain_count = 4;
  localparam int stream_limit = 8192;
  localparam real period = 40.0;
  localparam real input_delay = 5.0;
  localparam real strobe_delay = 30.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rd_clk = 1'b0;
  logic [5:0] rd_data = '0;
  logic rd_lock = 1'b0;
  logic rd_defect = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire rd_gate, rd_acq, rd_sector, ob_clk, spi_miso, irq;
  wire [15:0] ob_data;
  wire [3:0] scan_out;

  scarba_chip dut (
    .core_clk, .rst_n, .rd_clk, .rd_data, .rd_lock, .rd_defect, .rd_gate, .rd_acq, .rd_sector,
    .ob_clk, .ob_data, .spi_sck, .spi_csn, .spi_mosi, .spi_miso, .irq, .test_mode, .scan_en,
    .scan_in, .scan_out
  );

  int length [chain_count];
  int inverted [chain_count];
  logic stream [chain_count][stream_limit];
  int longest;
  int failures = 0;
  int mismatches [chain_count];
  int first_one [chain_count];
  int unknown_after_capture [chain_count];
  int shadow_unknown [chain_count];
  int captured_changes [chain_count];
  logic sram_shadow [chain_count * stream_limit];
  string shadow_list;
  string unknown_list;
  int unknown_file;

  // Run one scan clock cycle
  // Inputs change input_delay after the rising edge and scan_out is strobed at strobe_delay, as a
  // tester does at 25 MHz. The strobed values land in observed.
  logic [3:0] observed;
  task automatic cycle(input logic [3:0] next_in, input logic next_scan_en);
    core_clk = 1'b1;
    #(input_delay);
    scan_in = next_in;
    scan_en = next_scan_en;
    #(period / 2 - input_delay);
    core_clk = 1'b0;
    #(strobe_delay - period / 2);
    observed = scan_out;
    #(period - strobe_delay);
  endtask

  initial begin
    int seed;
    int total;
    logic [3:0] next_in;

    // Read the traced chain lengths
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $display("scan: FAIL no traced length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) begin
        $display("scan: FAIL no traced polarity for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      $display("scan: chain %0d holds %0d flops", chain, length[chain]);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Read which chain positions load an SRAM output
    for (int index = 0; index < chain_count * stream_limit; index++)
      sram_shadow[index] = 1'b0;
    if (!$value$plusargs("sram_shadow=%s", shadow_list)) begin
      $display("scan: FAIL no list of the flops that load an SRAM output");
      $finish;
    end
    $readmemb(shadow_list, sram_shadow);

    // Build each chain's stream
    // A walking one leads, zeros follow through the longest chain, and then a random sequence
    // 64 bits longer than the longest chain. Random bits after it fill the chains for capture.
    total = 1 + longest + (longest + 64) + longest;
    if (total > stream_limit) begin
      $display("scan: FAIL chains of %0d flops exceed the bench's stream limit", longest);
      $finish;
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      for (int bit_index = 0; bit_index < total; bit_index++)
        if (bit_index == 0)
          stream[chain][bit_index] = 1'b1;
        else if (bit_index <= longest)
          stream[chain][bit_index] = 1'b0;
        else
          stream[chain][bit_index] = $random(seed);
      mismatches[chain] = 0;
      first_one[chain] = -1;
    end

    // Hold every functional input still in shift mode
    $display("scan: test_mode=1 scan_en=1, %0d shift cycles at %.0f ns", total, period);
    #(period - input_delay);
    for (int chain = 0; chain < chain_count; chain++)
      scan_in[chain] = stream[chain][0];
    #(input_delay);

    // Shift the streams through and compare each scan_out with its input length cycles earlier
    for (int shift = 1; shift <= total; shift++) begin
      for (int chain = 0; chain < chain_count; chain++)
        next_in[chain] = shift < total ? stream[chain][shift] : 1'b0;
      cycle(next_in, shift < total);
      for (int chain = 0; chain < chain_count; chain++) begin
        logic expected;
        if (first_one[chain] < 0 && observed[chain] === (1'b1 ^ inverted[chain][0]))
          first_one[chain] = shift;
        if (shift < length[chain])
          continue;
        expected = stream[chain][shift - length[chain]] ^ inverted[chain][0];
        if (observed[chain] !== expected) begin
          if (mismatches[chain] < 5)
            $display("scan: chain %0d shift %0d scan_out=%b, expected %b", chain, shift,
              observed[chain], expected);
          mismatches[chain]++;
        end
      end
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      string emerged;
      if (first_one[chain] < 0)
        emerged = "never";
      else
        emerged = $sformatf("after %0d shifts", first_one[chain]);
      $display("scan: chain %0d walking one out %s, length %0d, %0d of %0d bits wrong", chain,
        emerged, length[chain], mismatches[chain], total - length[chain] + 1);
      if (first_one[chain] != length[chain] || mismatches[chain] > 0) begin
        $display("scan: FAIL chain %0d does not shift through %0d flops", chain, length[chain]);
        failures++;
      end
    end

    // Capture once with scan_en low
    // scan_en fell after the last shift edge, and this cycle's edge captures.
    $display("scan: capture with scan_en=0 for one clock");
    cycle('0, 1'b1);

    // Unload and list the unknown bits by chain and position from scan_in
    // A flop that loads an SRAM output may capture an unknown word, which a tester masks. Any other
    // unknown bit fails.
    if (!$value$plusargs("unknown_list=%s", unknown_list))
      unknown_list = "capture_unknown.txt";
    unknown_file = $fopen(unknown_list, "w");
    for (int chain = 0; chain < chain_count; chain++) begin
      unknown_after_capture[chain] = 0;
      shadow_unknown[chain] = 0;
      captured_changes[chain] = 0;
    end
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < chain_count; chain++) begin
        int shifted_index;

        // Count bits that differ from one more plain shift, to see that the capture took place
        shifted_index = total - length[chain] + 1 + shift;
        if (shift < length[chain] - 1 && !$isunknown(observed[chain]) &&
            observed[chain] !== (stream[chain][shifted_index] ^ inverted[chain][0]))
          captured_changes[chain]++;

        if (shift < length[chain] && $isunknown(observed[chain])) begin
          int position;
          position = length[chain] - shift;
          if (sram_shadow[chain * stream_limit + position] === 1'b1) begin
            shadow_unknown[chain]++;
          end else begin
            $fdisplay(unknown_file, "%0d %0d %b", chain, position, observed[chain]);
            unknown_after_capture[chain]++;
          end
        end
      end
      cycle('0, 1'b1);
    end
    $fclose(unknown_file);
    for (int chain = 0; chain < chain_count; chain++) begin
      $display("scan: chain %0d after capture, %0d bits changed, %0d of %0d unknown, %0d more %s",
        chain, captured_changes[chain], unknown_after_capture[chain], length[chain],
        shadow_unknown[chain], "behind SRAM outputs");
      if (unknown_after_capture[chain] > 0)
        failures++;
      if (captured_changes[chain] == 0) begin
        $display("scan: FAIL chain %0d did not capture", chain);
        failures++;
      end
    end

    if (failures == 0)
      $display("scan: PASS");
    else
      $display("scan: FAIL %0d check(s)", failures);
    $finish;
  end

endmodule
