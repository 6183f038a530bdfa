// Sync detection that reports the third AM window closing
module sync_detect_last_missing (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [5:0][5:0] distance,
  input  logic [1:0]      distance_mode,
  input  logic [5:0]      short_hit,
  input  logic            short_hit_resync,
  input  logic [5:0]      cycle_bits,
  input  logic            input_lock,
  input  logic            input_defect,
  input  logic            start_pulse,
  input  logic            start_coasted,
  input  logic [3:0]      start_lateness,
  input  logic [2:0]      start_align,
  input  logic            start_cancel,
  input  logic [3:0]      cfg_window,
  input  logic            decode_final_done,
  output logic [1:0]      search_mode,
  output logic            short_resync,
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
  output logic            am_last_missing,
  output logic            path_busy
);

  localparam logic [1:0] MODE_SM = 2'd0;
  localparam logic [1:0] MODE_DS = 2'd2;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_AM = 3'd1;
  localparam logic [2:0] STATE_DS = 3'd2;
  localparam logic [2:0] STATE_RESYNC = 3'd3;
  localparam logic [2:0] STATE_FINAL = 3'd4;

  localparam logic [6:0] LAST_BLOCK = 7'd119;
  localparam logic [4:0] FAIL_LIMIT = 5'd17;
  localparam logic [3:0] VFO_THRESHOLD = 4'd3;

  // Distances in channel bits between the last bits of consecutive patterns
  localparam logic signed [10:0] AM_TO_AM = 11'sd96;
  localparam logic signed [10:0] AM_TO_DS = 11'sd216;
  localparam logic signed [10:0] BLOCK_TO_RESYNC = 11'sd264;
  localparam logic signed [10:0] SM_TO_AM = 11'sd144;
  localparam logic signed [10:0] AM_TO_VFO_END = 11'sd168;
  localparam logic signed [10:0] VFO_TO_DS = 11'sd48;
  localparam logic signed [10:0] VFO_BITS = 11'sd96;

  logic [2:0]         state;
  logic [1:0]         copy;
  logic [6:0]         block;
  logic [4:0]         fails;
  logic               wide;
  logic               coasted;
  logic [1:0]         alias_room;
  logic [5:0]         found_ones;
  logic               vfo_active;
  logic               vfo_last_copy;
  logic signed [10:0] vfo_last;
  logic [5:0]         vfo_ones;
  logic [2:0]         vfo_errors;
  logic [9:1]         lock_history;
  logic [5:1]         defect_history;

  // Last bit of the awaited pattern, relative to the first bit of the cycle in the match stage
  logic signed [10:0] expected;

  logic               searching;
  logic               long_pattern;
  logic [6:0]         wide_window;
  logic signed [10:0] window;
  logic signed [10:0] window_low;
  logic signed [10:0] window_high;
  logic [5:0]         candidate;
  logic               found;
  logic [2:0]         found_align;
  logic               missing;
  logic [5:0]         hit;
  logic signed [10:0] next_low;
  logic signed [10:0] next_high;
  logic [5:0]         next_candidate;
  logic               next_found;
  logic [2:0]         next_align;
  logic               take;
  logic [1:0]         take_copy;
  logic [2:0]         take_align;
  logic signed [10:0] take_offset;
  logic [1:0]         take_room;
  logic [1:0]         shift_room;
  logic               slot_close;
  logic [1:0]         slot_copy;
  logic signed [10:0] slot_end;
  logic [5:0]         take_ones;
  logic               vfo_start;
  logic [5:0]         vfo_mismatch;
  logic [3:0]         vfo_total;
  logic               vfo_close;
  logic               vfo_pass;
  logic signed [10:0] ds_expected;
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
    long_pattern = 1'b0;
    window = 11'sd12;
    case (state)
      STATE_AM: begin
        if (wide) begin
          window = {4'd0, wide_window};
        end
      end
      STATE_DS: begin
        long_pattern = 1'b1;
        if (wide) begin
          window = {4'd0, wide_window};
        end
      end
      STATE_RESYNC: begin
        window = 11'sd3;
      end
      default: begin
        searching = 1'b0;
      end
    endcase
  end

  assign window_low = expected - window;
  assign window_high = expected + window;

  // Ask the correlator for the DS one cycle before its window opens. AM and RS have a correlator of their
  // own, so the mark search keeps the shared one during their windows.
  assign search_mode = state == STATE_DS && window_low <= 11'sd11 ? MODE_DS : MODE_SM;
  assign short_resync = state == STATE_RESYNC;

  // Mark the positions whose distance qualifies for the awaited pattern
  always_comb begin
    for (int x = 0; x < 6; x++) begin
      if (long_pattern) begin
        hit[x] = distance_mode == MODE_DS && distance[x] <= 6'd3;
      end else begin
        hit[x] = short_hit[x] && short_hit_resync == (state == STATE_RESYNC);
      end
    end
  end

  // Qualify each alignment by distance, window and lock over the pattern's cycles
  always_comb begin
    for (int x = 0; x < 6; x++) begin
      if (long_pattern) begin
        lock_ok[x] = &lock_history[8:1] && (x == 5 || lock_history[9]);
      end else begin
        lock_ok[x] = &lock_history[4:1] && (x == 5 || lock_history[5]);
      end
      candidate[x] = searching && hit[x] && lock_ok[x] && $signed(11'(x)) >= window_low && $signed(11'(x)) <= window_high;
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

  // Search the rest of the cycle for the next AM when a wide window closes empty in it, because the next
  // window may already begin there
  assign next_low = expected + AM_TO_AM - window;
  assign next_high = expected + AM_TO_AM + window;

  always_comb begin
    for (int x = 0; x < 6; x++) begin
      next_candidate[x] = state == STATE_AM && copy != 2'd2 && hit[x] && lock_ok[x] &&
                          $signed(11'(x)) >= next_low && $signed(11'(x)) <= next_high;
    end
  end

  always_comb begin
    next_found = 1'b0;
    next_align = '0;
    for (int x = 5; x >= 0; x--) begin
      if (next_candidate[x]) begin
        next_found = 1'b1;
        next_align = 3'(x);
      end
    end
  end

  // Take an AM of this window, or of the next one when this one closes empty
  assign take = state == STATE_AM && (found || (missing && next_found));
  assign take_copy = found ? copy : copy + 2'd1;
  assign take_align = found ? found_align : next_align;
  assign take_offset = found ? 11'(found_align) - expected : 11'(next_align) - expected - AM_TO_AM;

  // Count how many copies a first AM from a wide window may lie ahead of its label, since a window wider
  // than half the AM spacing can hold a neighbouring copy
  always_comb begin
    if (take_offset + $signed({4'd0, wide_window}) >= 11'sd192) begin
      take_room = 2'd2;
    end else if (take_offset + $signed({4'd0, wide_window}) >= 11'sd96) begin
      take_room = 2'd1;
    end else begin
      take_room = 2'd0;
    end
  end

  // Judge a copy shift on the VFO2 bits after each AM that it makes the real AM3, largest shift first. A
  // found AM replaces the judgement in progress, since VFO2 holds no AM. An empty window starts one only when
  // none is in progress, because the one in progress hands on to the next copy's bits when it fails.
  assign shift_room = wide && take ? take_room : alias_room;
  assign slot_close = state == STATE_AM && (take || missing);
  assign slot_copy = take ? take_copy : copy;
  assign slot_end = take ? 11'(take_align) : expected;
  assign vfo_start = slot_close && slot_copy != 2'd2 && {1'b0, slot_copy} + {1'b0, shift_room} >= 3'd2 &&
                     (take || !vfo_active);

  // Expect the VFO ones 1, 4, 7 and so on bits after the AM
  always_comb begin
    case (take_align)
      3'd0, 3'd3: take_ones = 6'b010010;
      3'd1, 3'd4: take_ones = 6'b100100;
      default:    take_ones = 6'b001001;
    endcase
  end

  // Count the VFO2 bits that differ in this cycle
  always_comb begin
    for (int x = 0; x < 6; x++) begin
      vfo_mismatch[x] = vfo_active && $signed(11'(x)) >= vfo_last - VFO_BITS + 11'sd1 && $signed(11'(x)) <= vfo_last &&
                        cycle_bits[5-x] != vfo_ones[x];
    end
  end

  assign vfo_total = {1'b0, vfo_errors} + 4'($countones(vfo_mismatch));
  assign vfo_close = vfo_active && !take && vfo_last <= 11'sd5;
  assign vfo_pass = vfo_close && vfo_total <= VFO_THRESHOLD;

  assign resync_defect = |defect_history[4:1] || (found_align != 3'd5 && defect_history[5]);
  assign last_fail = fails == FAIL_LIMIT - 5'd1;

  // Count the next pattern from the found one, or from the expected one when missing
  assign anchor = take ? 11'(take_align) - 11'sd6 : found ? 11'(found_align) - 11'sd6 : expected - 11'sd6;
  assign ds_expected = anchor + AM_TO_DS;

  // Place the sector mark's last bit two cycles back, or where the flywheel predicted it
  assign mark_position = 11'(start_align) - 11'sd12 - 11'sd6 * $signed({7'd0, start_lateness});
  assign start_expected = mark_position + SM_TO_AM - 11'sd6;

  // Tell the flywheel that a sector is still open
  assign path_busy = state != STATE_IDLE;

  // Report each found AM and the close of the third AM window to the flywheel. A start pulse hides the
  // result, because it belongs to the sector that this start drops.
  assign am_found = !start_pulse && take;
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
      alias_room <= '0;
      found_ones <= '0;
      vfo_active <= 1'b0;
      vfo_last_copy <= 1'b0;
      vfo_last <= '0;
      vfo_ones <= '0;
      vfo_errors <= '0;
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
        alias_room <= '0;
        vfo_active <= 1'b0;
        expected <= start_expected;
      end else if (start_cancel) begin
        // Drop a coasted sector that the flywheel did not confirm; none of its words is out yet
        state <= STATE_IDLE;
        vfo_active <= 1'b0;
      end else begin
        case (state)
          STATE_AM: begin
            if (take) begin
              decode_start <= 1'b1;
              decode_align <= take_align;
              decode_block <= 1'b0;
              decode_erase <= 1'b0;
              decode_final <= 1'b0;
              wide <= 1'b0;
              found_ones <= take_ones;
              if (wide) begin
                alias_room <= take_room;
              end
            end
            if (take ? take_copy == 2'd2 : missing && copy == 2'd2) begin
              state <= STATE_DS;
              expected <= ds_expected;
            end else if (take || missing) begin
              copy <= take ? take_copy + 2'd1 : copy + 2'd1;
              expected <= anchor + AM_TO_AM;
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

        // Judge the copy shift in progress, and move the DS to where a passed one puts it
        if (vfo_start) begin
          vfo_active <= 1'b1;
          vfo_last_copy <= slot_copy == 2'd1;
          vfo_last <= slot_end + AM_TO_VFO_END - 11'sd6;
          vfo_ones <= take ? take_ones : found_ones;
          vfo_errors <= '0;
        end else if (vfo_pass) begin
          vfo_active <= 1'b0;
          state <= STATE_DS;
          expected <= vfo_last + VFO_TO_DS - 11'sd6;
        end else if (vfo_close && !vfo_last_copy) begin
          vfo_last_copy <= 1'b1;
          vfo_last <= vfo_last + VFO_BITS - 11'sd6;
          vfo_errors <= '0;
        end else if (vfo_close || take) begin
          vfo_active <= 1'b0;
        end else if (vfo_active) begin
          vfo_last <= vfo_last - 11'sd6;
          vfo_errors <= vfo_total > 4'd4 ? 3'd4 : vfo_total[2:0];
        end
      end
    end
  end

endmodule
