// Decoding schedule
module decode_ctl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      buffer_full,
  input  logic [6:0]      erasure_count,
  input  logic            rs_idle,
  input  logic            correct_busy,
  input  logic            group_accept,
  input  logic            cw_done,
  input  logic            feed_grant,
  output logic [1:0]      decode_buffer,
  output logic [2:0]      decode_select,
  output logic [3:0][2:0] map_select,
  output logic            map_load,
  output logic            decode_start,
  output logic            decode_finish,
  output logic            sector_begin,
  output logic            feed_request,
  output logic [9:0]      feed_word,
  output logic [2:0]      feed_group,
  output logic [6:0]      feed_block
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    OVERFLOW,
    FEED,
    FINISH
  } decode_state_t;

  localparam logic [2:0] GROUPS = 3'd5;
  localparam logic [6:0] LAST_BLOCK = 7'd119;
  localparam logic [4:0] CODEWORDS = 5'd20;
  localparam logic [6:0] ERASURE_LIMIT = 7'd16;

  decode_state_t state;
  logic          overflow;
  logic [4:0]    done_count;
  logic          codewords_done;

  // Load the erasure map in the cycle before decoding starts, so the solver sees only registers
  assign map_load = (state == IDLE) & |(buffer_full & decode_select) & rs_idle & ~correct_busy;
  assign decode_start = (state == LOAD);
  assign overflow = (erasure_count > ERASURE_LIMIT);
  assign codewords_done = (done_count == CODEWORDS) & ~correct_busy;
  assign decode_finish = (state == OVERFLOW) || (state == FINISH && codewords_done);

  // Buffer being decoded, in binary and one-hot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_buffer <= 2'd0;
      decode_select <= 3'b001;
    end else if (decode_finish) begin
      decode_buffer <= (decode_buffer == 2'd2) ? 2'd0 : decode_buffer + 2'd1;
      decode_select <= {decode_select[1:0], decode_select[2]};
    end
  end

  // Keep one copy of the select for each 30 bits of the map; synthesis would merge them otherwise
  for (genvar s = 0; s < 4; s++) begin : g_map_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        map_select[s] <= 3'b001;
      end else if (decode_finish) begin
        map_select[s] <= {map_select[s][1:0], map_select[s][2]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sector_begin <= 1'b0;
      done_count <= 5'd0;
      feed_request <= 1'b0;
      feed_word <= 10'd0;
      feed_group <= 3'd0;
      feed_block <= 7'd0;
    end else begin
      sector_begin <= decode_start & ~overflow;

      // Count codewords finished by the search
      if (decode_start) begin
        done_count <= 5'd0;
      end else if (cw_done && done_count != CODEWORDS) begin
        done_count <= done_count + 5'd1;
      end

      case (state)
        IDLE: begin
          if (map_load) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= overflow ? OVERFLOW : FEED;
          feed_group <= 3'd0;
        end

        OVERFLOW: begin
          state <= IDLE;
        end

        // Feed groups 0 to 4, one word of g + 5k per grant
        FEED: begin
          if (!feed_request) begin
            if (feed_group == GROUPS) begin
              state <= FINISH;
            end else if (group_accept) begin
              feed_request <= 1'b1;
              feed_word <= {7'd0, feed_group};
              feed_block <= 7'd0;
            end
          end else if (feed_grant) begin
            if (feed_block == LAST_BLOCK) begin
              feed_request <= 1'b0;
              feed_group <= feed_group + 3'd1;
            end else begin
              feed_block <= feed_block + 7'd1;
              feed_word <= feed_word + 10'd5;
            end
          end
        end

        FINISH: begin
          if (codewords_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
