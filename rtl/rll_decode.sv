// RLL(1,7) sliding-block decoder
module rll_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [16:0] stream_bits,
  input  logic        input_lock,
  input  logic        input_defect,
  input  logic        abort,
  input  logic        decode_start,
  input  logic [2:0]  decode_align,
  input  logic        decode_block,
  input  logic        decode_erase,
  input  logic        decode_final,
  output logic        nibble_valid,
  output logic [3:0]  nibble,
  output logic        nibble_block,
  output logic        nibble_first,
  output logic        nibble_last,
  output logic        nibble_erased,
  output logic        final_done
);

  // Two channel words a cycle: 12 cycles for an ID copy, 40 for a block
  localparam logic [5:0] ID_CYCLES = 6'd12;
  localparam logic [5:0] BLOCK_CYCLES = 6'd40;

  logic        active;
  logic [2:0]  align;
  logic [5:0]  remaining;
  logic        block;
  logic        erase;
  logic        final_block;
  logic [2:1]  bad_history;

  logic        running;
  logic [2:0]  align_now;
  logic [5:0]  remaining_now;
  logic        first;
  logic        last;
  logic [11:0] words;
  logic [2:0]  previous_word;
  logic [2:0]  word0;
  logic [2:0]  word1;
  logic [2:0]  next_word;
  logic [1:0]  pair0;
  logic [1:0]  pair1;
  logic        bad_now;
  logic        nibble_final;
  logic        erase_now;

  // Decode one three-bit word from its neighbours
  function automatic logic [1:0] decode_pair(
    input logic [2:0] current,
    input logic [2:0] previous,
    input logic       has_previous,
    input logic [2:0] next,
    input logic       has_next
  );
    logic [1:0] pair;
    if (current == 3'b000) begin
      pair = has_previous && (previous == 3'b100 || previous == 3'b010) ? 2'b01 : 2'b00;
    end else if (has_next && next == 3'b000) begin
      pair = current == 3'b101 || current == 3'b100 ? 2'b00 : 2'b10;
    end else begin
      case (current)
        3'b100: pair = 2'b01;
        3'b001: pair = 2'b10;
        3'b010: pair = 2'b11;
        default: pair = 2'b00;
      endcase
    end
    return pair;
  endfunction

  assign running = !abort && (decode_start || active);
  assign align_now = decode_start ? decode_align : align;
  assign remaining_now = decode_start ? (decode_block ? BLOCK_CYCLES : ID_CYCLES) : remaining;
  assign first = decode_start;
  assign last = remaining_now == 6'd1;

  // Take the previous word, two words and the look-ahead word at the field's alignment
  always_comb begin
    case (align_now)
      3'd0: words = stream_bits[16:5];
      3'd1: words = stream_bits[15:4];
      3'd2: words = stream_bits[14:3];
      3'd3: words = stream_bits[13:2];
      3'd4: words = stream_bits[12:1];
      default: words = stream_bits[11:0];
    endcase
  end

  assign previous_word = words[11:9];
  assign word0 = words[8:6];
  assign word1 = words[5:3];
  assign next_word = words[2:0];

  assign pair0 = decode_pair(word0, previous_word, !first, word1, 1'b1);
  assign pair1 = decode_pair(word1, word0, 1'b1, next_word, !last);

  // Collect defect and lock loss of the cycles that carried these bits
  assign bad_now = bad_history[1] || (align_now != 3'd5 && bad_history[2]);
  assign erase_now = (decode_start ? decode_erase : erase) || bad_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_history <= '0;
    end else begin
      bad_history <= {bad_history[1], input_defect || !input_lock};
    end
  end

  // Hold the field's alignment and length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      align <= '0;
      remaining <= '0;
      block <= 1'b0;
      erase <= 1'b0;
      final_block <= 1'b0;
    end else begin
      active <= running && !last;
      if (running) begin
        align <= align_now;
        remaining <= remaining_now - 6'd1;
        erase <= erase_now;
      end
      if (decode_start) begin
        block <= decode_block;
        final_block <= decode_final;
      end
    end
  end

  // Register four data bits a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_valid <= 1'b0;
      nibble <= '0;
      nibble_block <= 1'b0;
      nibble_first <= 1'b0;
      nibble_last <= 1'b0;
      nibble_erased <= 1'b0;
      nibble_final <= 1'b0;
    end else begin
      nibble_valid <= running;
      nibble <= {pair0, pair1};
      nibble_block <= decode_start ? decode_block : block;
      nibble_first <= first;
      nibble_last <= last;
      nibble_erased <= erase_now;
      nibble_final <= (decode_start ? decode_final : final_block) && last;
    end
  end

  assign final_done = nibble_valid && nibble_final;

endmodule
