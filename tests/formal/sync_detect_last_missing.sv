// Sync detection that reports the third AM window closing
module sync_detect_last_missing (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [5:0][5:0] distance,
  input  logic [1:0]      distance_mode,
  input  logic            input_lock,
  input  logic            input_defect,
  input  logic            start_pulse,
  input  logic            start_coasted,
  input  logic [2:0]      start_align,
  input  logic [3:0]      cfg_window,
  input  logic            decode_final_done,
  output logic [1:0]      search_mode,
  output logic            stop_gate,
  output logic            decode_start,
  output logic [2:0]      decode_align,
  output logic            decode_block,
  output logic            decode_erase,
  output logic            decode_final,
  output logic            sector_begin,
  output logic            sector_end,
  output logic            end_coasted,
  output logic            end_data_sync_missing,
  output logic            end_cut_short,
  output logic            am_found,
  output logic            am_last_missing
);

  localparam logic [1:0] MODE_SM = 2'd0;
  localparam logic [1:0] MODE_AM = 2'd1;
  localparam logic [1:0] MODE_DS = 2'd2;
  localparam logic [1:0] MODE_RS = 2'd3;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_AM = 3'd1;
  localparam logic [2:0] STATE_DS = 3'd2;
  localparam logic [2:0] STATE_RESYNC = 3'd3;
  localparam logic [2:0] STATE_FINAL = 3'd4;

  localparam logic [6:0] LAST_BLOCK = 7'd119;
  localparam logic [4:0] FAIL_LIMIT = 5'd17;

  // Distances in channel bits between the last bits of consecutive patterns
  localparam logic signed [10:0] AM_TO_AM = 11'sd96;
  localparam logic signed [10:0] AM_TO_DS = 11'sd216;
  localparam logic signed [10:0] BLOCK_TO_RESYNC = 11'sd264;
  localparam logic signed [10:0] SM_TO_AM = 11'sd144;

  logic [2:0]         state;
  logic [1:0]         copy;
  logic [6:0]         block;
  logic [4:0]         fails;
  logic               wide;
  logic               coasted;
  logic [9:1]         lock_history;
  logic [5:1]         defect_history;

  // Last bit of the awaited pattern, relative to the first bit of the cycle in the match stage
  logic signed [10:0] expected;

  logic               searching;
  logic [1:0]         awaited_mode;
  logic [1:0]         threshold;
  logic               long_pattern;
  logic [6:0]         wide_window;
  logic signed [10:0] window;
  logic signed [10:0] window_low;
  logic signed [10:0] window_high;
  logic [5:0]         candidate;
  logic               found;
  logic [2:0]         found_align;
  logic               missing;
  logic               resync_defect;
  logic signed [10:0] anchor;
  logic signed [10:0] mark_position;
  logic signed [10:0] start_expected;
  logic [5:0]         lock_ok;
  logic               last_fail;

  // Pick the pattern, window and threshold of the current search
  assign wide_window = {1'b0, cfg_window, 2'b00} + {2'b00, cfg_window, 1'b0} + 7'd12;

  always_comb begin
    searching = 1'b1;
    awaited_mode = MODE_SM;
    threshold = 2'd1;
    long_pattern = 1'b0;
    window = 11'sd12;
    case (state)
      STATE_AM: begin
        awaited_mode = MODE_AM;
        if (wide) begin
          window = {4'd0, wide_window};
        end
      end
      STATE_DS: begin
        awaited_mode = MODE_DS;
        threshold = 2'd3;
        long_pattern = 1'b1;
        if (wide) begin
          window = {4'd0, wide_window};
        end
      end
      STATE_RESYNC: begin
        awaited_mode = MODE_RS;
        window = 11'sd3;
      end
      default: begin
        searching = 1'b0;
      end
    endcase
  end

  assign window_low = expected - window;
  assign window_high = expected + window;

  // Ask the correlator for the pattern one cycle before its window opens
  assign search_mode = searching && window_low <= 11'sd11 ? awaited_mode : MODE_SM;

  // Qualify each alignment by distance, window and lock over the pattern's cycles
  always_comb begin
    for (int x = 0; x < 6; x++) begin
      if (long_pattern) begin
        lock_ok[x] = &lock_history[8:1] && (x == 5 || lock_history[9]);
      end else begin
        lock_ok[x] = &lock_history[4:1] && (x == 5 || lock_history[5]);
      end
      candidate[x] = searching && distance_mode == awaited_mode && distance[x] <= {4'd0, threshold} && lock_ok[x] && $signed(11'(x)) >= window_low && $signed(11'(x)) <= window_high;
    end
  end

  // Take the first qualifying position
  always_comb begin
    found = 1'b0;
    found_align = '0;
    for (int x = 5; x >= 0; x--) begin
      if (candidate[x]) begin
        found = 1'b1;
        found_align = 3'(x);
      end
    end
  end

  assign missing = searching && !found && window_high <= 11'sd5;
  assign resync_defect = |defect_history[4:1] || (found_align != 3'd5 && defect_history[5]);
  assign last_fail = fails == FAIL_LIMIT - 5'd1;

  // Count the next pattern from the found one, or from the expected one when missing
  assign anchor = found ? 11'(found_align) - 11'sd6 : expected - 11'sd6;

  // Place the sector mark's last bit two cycles back, or where the flywheel predicted it
  assign mark_position = start_coasted ? -11'sd10 - $signed({4'd0, wide_window}) + 11'sd12 : 11'(start_align) - 11'sd12;
  assign start_expected = mark_position + SM_TO_AM - 11'sd6;

  // Report each found AM and the close of the third AM window to the flywheel. A start pulse hides the
  // result, because it belongs to the sector that this start drops.
  assign am_found = !start_pulse && state == STATE_AM && found;
  assign am_last_missing = !start_pulse && state == STATE_AM && copy == 2'd2 && missing;

  // End the sector at once when its data sync or too many resyncs are missing
  assign stop_gate = !start_pulse && missing && (state == STATE_DS || (state == STATE_RESYNC && last_fail));

  // Keep lock and defect of the cycles behind the match stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_history <= '0;
      defect_history <= '0;
    end else begin
      lock_history <= {lock_history[8:1], input_lock};
      defect_history <= {defect_history[4:1], input_defect};
    end
  end

  // Step through the sector's fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      copy <= '0;
      block <= '0;
      fails <= '0;
      wide <= 1'b0;
      coasted <= 1'b0;
      expected <= '0;
      decode_start <= 1'b0;
      decode_align <= '0;
      decode_block <= 1'b0;
      decode_erase <= 1'b0;
      decode_final <= 1'b0;
      sector_begin <= 1'b0;
      sector_end <= 1'b0;
      end_coasted <= 1'b0;
      end_data_sync_missing <= 1'b0;
      end_cut_short <= 1'b0;
    end else begin
      decode_start <= 1'b0;
      sector_begin <= 1'b0;
      sector_end <= 1'b0;
      if (start_pulse) begin
        // Close a sector whose start word is out before starting the next one
        if (state == STATE_RESYNC || state == STATE_FINAL) begin
          sector_end <= 1'b1;
          end_coasted <= coasted;
          end_data_sync_missing <= 1'b0;
          end_cut_short <= !(state == STATE_FINAL && decode_final_done);
        end
        state <= STATE_AM;
        copy <= '0;
        wide <= start_coasted;
        coasted <= start_coasted;
        expected <= start_expected;
      end else begin
        case (state)
          STATE_AM: begin
            if (found || missing) begin
              if (found) begin
                decode_start <= 1'b1;
                decode_align <= found_align;
                decode_block <= 1'b0;
                decode_erase <= 1'b0;
                decode_final <= 1'b0;
                wide <= 1'b0;
              end
              if (copy == 2'd2) begin
                state <= STATE_DS;
                expected <= anchor + AM_TO_DS;
              end else begin
                copy <= copy + 2'd1;
                expected <= anchor + AM_TO_AM;
              end
            end else begin
              expected <= expected - 11'sd6;
            end
          end
          STATE_DS: begin
            if (found) begin
              sector_begin <= 1'b1;
              decode_start <= 1'b1;
              decode_align <= found_align;
              decode_block <= 1'b1;
              decode_erase <= 1'b0;
              decode_final <= 1'b0;
              state <= STATE_RESYNC;
              block <= 7'd1;
              fails <= '0;
              expected <= anchor + BLOCK_TO_RESYNC;
            end else if (missing) begin
              sector_begin <= 1'b1;
              sector_end <= 1'b1;
              end_coasted <= coasted;
              end_data_sync_missing <= 1'b1;
              end_cut_short <= 1'b0;
              state <= STATE_IDLE;
            end else begin
              expected <= expected - 11'sd6;
            end
          end
          STATE_RESYNC: begin
            if (missing && last_fail) begin
              sector_end <= 1'b1;
              end_coasted <= coasted;
              end_data_sync_missing <= 1'b0;
              end_cut_short <= 1'b1;
              state <= STATE_IDLE;
            end else if (found || missing) begin
              // A block without its resync is decoded at its nominal place only to keep the word schedule
              decode_start <= 1'b1;
              decode_align <= found ? found_align : 3'd0;
              decode_block <= 1'b1;
              decode_erase <= missing || resync_defect;
              decode_final <= block == LAST_BLOCK;
              fails <= found ? 5'd0 : fails + 5'd1;
              if (block == LAST_BLOCK) begin
                state <= STATE_FINAL;
              end else begin
                block <= block + 7'd1;
                expected <= anchor + BLOCK_TO_RESYNC;
              end
            end else begin
              expected <= expected - 11'sd6;
            end
          end
          STATE_FINAL: begin
            if (decode_final_done) begin
              sector_end <= 1'b1;
              end_coasted <= coasted;
              end_data_sync_missing <= 1'b0;
              end_cut_short <= 1'b0;
              state <= STATE_IDLE;
            end
          end
          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

endmodule
