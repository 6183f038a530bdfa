// Sector mark search
module mark_search (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [5:0]      rd_data,
  input  logic            rd_lock,
  input  logic            rd_defect,
  input  logic [5:0]      cfg_mark_threshold,
  input  logic [1:0]      search_mode,
  input  logic            short_resync,
  output logic [16:0]     stream_bits,
  output logic [5:0]      cycle_bits,
  output logic            input_lock,
  output logic            input_defect,
  output logic [5:0][5:0] distance,
  output logic [1:0]      distance_mode,
  output logic [5:0]      short_hit,
  output logic            short_hit_resync,
  output logic            mark_found,
  output logic [2:0]      mark_align
);

  localparam logic [1:0] MODE_SM = 2'd0;
  localparam logic [1:0] MODE_DS = 2'd2;

  localparam logic [47:0] SM_PATTERN = 48'b010000000001000001000000000010100000010000000000;
  localparam logic [47:0] DS_PATTERN = 48'b010010100000000100000100000000100000100000000000;
  localparam logic [23:0] AM_PATTERN = 24'b010100000000100000000000;
  localparam logic [23:0] RS_PATTERN = 24'b010100000000010000000010;

  logic [5:0]  input_data;
  logic [46:0] history;
  logic [52:0] bits;
  logic [47:0] pattern;
  logic [23:0] short_pattern;
  logic [5:0]  short_hit_next;
  logic [5:0][5:0] distance_next;
  logic        distance_valid;
  logic [3:0]  fill;
  logic        best_found;
  logic [5:0]  best_distance;
  logic [2:0]  best_align;

  // Count the ones of a 48-bit vector as an adder tree
  function automatic logic [5:0] count_ones(input logic [47:0] value);
    logic [15:0][1:0] level1;
    logic [7:0][2:0]  level2;
    logic [3:0][3:0]  level3;
    logic [1:0][4:0]  level4;
    for (int i = 0; i < 16; i++) begin
      level1[i] = {1'b0, value[3*i]} + {1'b0, value[3*i+1]} + {1'b0, value[3*i+2]};
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    return {1'b0, level4[0]} + {1'b0, level4[1]};
  endfunction

  // Register the pad inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= '1;
      input_lock <= 1'b0;
      input_defect <= 1'b0;
      history <= '1;
    end else begin
      input_data <= rd_data;
      input_lock <= rd_lock;
      input_defect <= rd_defect;
      history <= {history[40:0], input_data};
    end
  end

  // Bit j is the j-th newest channel bit
  assign bits = {history, input_data};
  assign stream_bits = bits[19:3];

  // Hand sync detection the bits of the cycle that its distances belong to
  assign cycle_bits = history[5:0];

  // Tell whether a 24-bit vector has at most one bit set
  function automatic logic at_most_one(input logic [23:0] value);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < 24; i++) begin
      twice = twice | (seen & value[i]);
      seen = seen | value[i];
    end
    return !twice;
  endfunction

  // Select the 48-bit pattern. Sync detection borrows this correlator while a DS window is open, so no
  // mark is found then.
  assign pattern = search_mode == MODE_DS ? DS_PATTERN : SM_PATTERN;

  // Correlate at the six alignments, last bit at position x of the cycle
  always_comb begin
    for (int x = 0; x < 6; x++) begin
      distance_next[x] = count_ones(bits[52-x -: 48] ^ pattern);
    end
  end

  // Match the AM, or the RS during a resync search, on a correlator of its own
  assign short_pattern = short_resync ? RS_PATTERN : AM_PATTERN;

  always_comb begin
    for (int x = 0; x < 6; x++) begin
      short_hit_next[x] = at_most_one(bits[28-x -: 24] ^ short_pattern);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      distance_mode <= MODE_SM;
      short_hit <= '0;
      short_hit_resync <= 1'b0;
      distance_valid <= 1'b0;
      fill <= '0;
    end else begin
      distance <= distance_next;
      distance_mode <= search_mode;
      short_hit <= short_hit_next;
      short_hit_resync <= short_resync;

      // Judge no window before the first distance from the pads. The history clears to ones, which no
      // pattern resembles, so only a window whose newer bits carry a real mark can pass, and a mark can
      // be found from the first cycle after reset.
      if (fill != 4'd2) begin
        fill <= fill + 4'd1;
      end
      distance_valid <= fill == 4'd2;
    end
  end

  // Pick the smallest distance under the threshold, earliest on a tie
  always_comb begin
    best_found = 1'b0;
    best_distance = '0;
    best_align = '0;
    for (int x = 0; x < 6; x++) begin
      if (distance[x] <= cfg_mark_threshold && (!best_found || distance[x] < best_distance)) begin
        best_found = 1'b1;
        best_distance = distance[x];
        best_align = 3'(x);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_found <= 1'b0;
      mark_align <= '0;
    end else begin
      mark_found <= best_found && distance_valid && distance_mode == MODE_SM;
      mark_align <= best_align;
    end
  end

endmodule
