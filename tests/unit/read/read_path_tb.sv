// Read path unit testbench
`timescale 1ns/1ps
module read_path_tb;

  localparam int MAX_SECTORS = 12;
  localparam int BLOCKS = 120;
  localparam int DATA_BYTES = 2400;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [47:0] SM_PATTERN = 48'b010000000001000001000000000010100000010000000000;
  localparam logic [47:0] DS_PATTERN = 48'b010010100000000100000100000000100000100000000000;
  localparam logic [23:0] AM_PATTERN = 24'b010100000000100000000000;
  localparam logic [23:0] RS_PATTERN = 24'b010100000000010000000010;

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_ERASED = 2'b01;
  localparam logic [1:0] KIND_START = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;

  localparam int EVENT_DEFECT_BLOCK = 0;
  localparam int EVENT_LOCK_BLOCK = 1;
  localparam int EVENT_DEFECT_RESYNC = 2;
  localparam int EVENT_LOCK_RESYNC = 3;

  // Device under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [5:0]  rd_data = '0;
  logic        rd_lock = 1'b1;
  logic        rd_defect = 1'b0;
  logic        rd_gate;
  logic        rd_acq;
  logic        rd_sector;
  logic        cfg_read_enable = 1'b1;
  logic [5:0]  cfg_mark_threshold = 6'd4;
  logic [15:0] cfg_sector_period = 16'd5400;
  logic [3:0]  cfg_window = 4'd4;
  logic [3:0]  cfg_coast_limit = 4'd2;
  logic        fifo_write;
  logic [1:0]  fifo_kind;
  logic [31:0] fifo_data;
  logic        status_track;
  logic        status_coasted;
  logic [3:0]  status_miss_count;
  logic [15:0] count_sectors_read;
  logic [15:0] count_marks_missed;
  logic [31:0] last_id;

  read_path dut (.*);

  always #12.5 clk = ~clk;

  // Sector plans
  int          plan_count;
  int          plan_gap [MAX_SECTORS];
  logic [31:0] plan_id [MAX_SECTORS][3];
  bit          plan_crc_bad [MAX_SECTORS][3];
  int          plan_sm_errors [MAX_SECTORS];
  logic [47:0] plan_sm [MAX_SECTORS];
  int          plan_am_errors [MAX_SECTORS][3];
  int          plan_ds_errors [MAX_SECTORS];
  int          plan_resync_errors [MAX_SECTORS][BLOCKS];
  int          plan_slip [MAX_SECTORS][BLOCKS];
  int          plan_last_block [MAX_SECTORS];
  int          plan_false_gap [MAX_SECTORS];
  int          plan_vfo1_cut [MAX_SECTORS];
  bit          plan_inner_false [MAX_SECTORS];
  bit          plan_ds_lookalike [MAX_SECTORS];

  typedef struct {
    int sector;
    int kind;
    int block;
    int offset;
    int cycles;
  } event_t;

  event_t      events [$];

  typedef struct {
    int sector;
    int offset;
  } flip_t;

  flip_t       flips [$];

  // Positions of the fields as built, in channel bits
  int          sm_last [MAX_SECTORS];
  int          false_last [MAX_SECTORS];
  int          am_last [MAX_SECTORS][3];
  int          ds_last [MAX_SECTORS];
  int          block_first [MAX_SECTORS][BLOCKS];
  int          block_end [MAX_SECTORS][BLOCKS];
  int          resync_first [MAX_SECTORS][BLOCKS];
  logic [7:0]  sector_data [MAX_SECTORS][DATA_BYTES];

  // Channel stream and per-cycle expectations
  bit          stream [$];
  bit          cycle_lock [];
  bit          cycle_defect [];
  byte         expect_gate [];
  bit          expect_vfo [];
  bit          expect_sector [];
  int          cycle_count;
  int          enable_cycle;
  int          disable_first;
  int          disable_last;
  int          reset_cycle;

  typedef struct {
    logic [1:0]  kind;
    logic [31:0] data;
    bit          check_data;
    int          sector;
    int          index;
  } word_t;

  word_t       expected_words [$];
  int          found_mark_cycle [$];
  int          started_count;
  int          coasted_count;
  int          errors;
  string       test_name;
  int          acq_figure [6];
  int          acq_worst;
  int          last_gate_stop;
  int          received_data;
  int          received_erased;
  int          front_end;
  int          front_end_worst;
  int          track_check_cycle [$];
  bit          track_check_value [$];

  // Report a failed check
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  function automatic int cycle_of(input int bit_position);
    return bit_position / 6;
  endfunction

  // Build the channel bits
  function automatic void push_bits(input logic [47:0] value, input int length, input int flips);
    logic [47:0] damaged;
    damaged = value;
    for (int i = 0; i < flips; i++) begin
      damaged[(3 + 7 * i) % length] = ~damaged[(3 + 7 * i) % length];
    end
    for (int i = length - 1; i >= 0; i--) begin
      stream.push_back(damaged[i]);
    end
  endfunction

  function automatic void push_vfo(input int length);
    for (int i = 0; i < length; i++) begin
      stream.push_back(i % 3 == 0);
    end
  endfunction

  function automatic void push_word(input logic [2:0] word);
    stream.push_back(word[2]);
    stream.push_back(word[1]);
    stream.push_back(word[0]);
  endfunction

  function automatic logic [2:0] basic_word(input logic [1:0] pair);
    case (pair)
      2'b00: return 3'b101;
      2'b01: return 3'b100;
      2'b10: return 3'b001;
      default: return 3'b010;
    endcase
  endfunction

  // Encode bytes in RLL(1,7) with the substitution table
  function automatic void push_rll(input logic [7:0] bytes_in [$]);
    logic [1:0] pairs [$];
    int i;
    foreach (bytes_in[b]) begin
      pairs.push_back(bytes_in[b][7:6]);
      pairs.push_back(bytes_in[b][5:4]);
      pairs.push_back(bytes_in[b][3:2]);
      pairs.push_back(bytes_in[b][1:0]);
    end
    i = 0;
    while (i < pairs.size()) begin
      if (i + 1 < pairs.size() && pairs[i][0] == 1'b0 && pairs[i + 1][1] == 1'b0) begin
        case ({pairs[i], pairs[i + 1]})
          4'b0000: push_word(3'b101);
          4'b0001: push_word(3'b100);
          4'b1000: push_word(3'b001);
          default: push_word(3'b010);
        endcase
        push_word(3'b000);
        i += 2;
      end else begin
        push_word(basic_word(pairs[i]));
        i += 1;
      end
    end
  endfunction

  function automatic logic [15:0] crc16(input logic [31:0] value);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 31; i >= 0; i--) begin
      if (crc[15] ^ value[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Check the encoder against the substitution table once
  function automatic void check_encoder();
    logic [7:0] probe [$];
    int origin;
    logic [11:0] bits12;
    probe = '{8'h00};
    origin = stream.size();
    push_rll(probe);
    for (int i = 0; i < 12; i++) begin
      bits12[11 - i] = stream[origin + i];
    end
    if (bits12 != 12'b101000_101000) begin
      fail($sformatf("encoder gives %b for byte 00", bits12));
    end
    while (stream.size() > origin) begin
      void'(stream.pop_back());
    end
    probe = '{8'h1B};
    push_rll(probe);
    for (int i = 0; i < 12; i++) begin
      bits12[11 - i] = stream[origin + i];
    end
    if (bits12 != 12'b100000_001010) begin
      fail($sformatf("encoder gives %b for byte 1B", bits12));
    end
    while (stream.size() > origin) begin
      void'(stream.pop_back());
    end
  endfunction

  function automatic void push_id_copy(input int sector, input int copy);
    logic [31:0] id;
    logic [15:0] crc;
    logic [7:0] id_bytes [$];
    id = plan_id[sector][copy];
    crc = crc16(id);
    if (plan_crc_bad[sector][copy]) begin
      id[9] = ~id[9];
    end
    id_bytes = '{id[31:24], id[23:16], id[15:8], id[7:0], crc[15:8], crc[7:0]};
    push_bits({24'd0, AM_PATTERN}, 24, plan_am_errors[sector][copy]);
    am_last[sector][copy] = stream.size() - 1;
    push_rll(id_bytes);
  endfunction

  // Lay down one sector after its gap
  function automatic void build_sector(input int sector);
    logic [7:0] block_bytes [$];
    int block_origin;
    push_vfo(plan_gap[sector]);

    // Take a negative gap off the postamble before, so that the sector comes early
    for (int i = 0; i < -plan_gap[sector]; i++) begin
      void'(stream.pop_back());
    end

    // Put a whole mark pattern ahead of the sector, as random data can
    if (plan_false_gap[sector] >= 0) begin
      push_bits(SM_PATTERN, 48, 0);
      false_last[sector] = stream.size() - 1;
      push_vfo(plan_false_gap[sector]);
    end
    push_bits(plan_sm[sector], 48, plan_sm_errors[sector]);
    sm_last[sector] = stream.size() - 1;
    push_vfo(120 - plan_vfo1_cut[sector]);
    for (int copy = 0; copy < 3; copy++) begin
      push_id_copy(sector, copy);
    end

    // Overlay a mark pattern whose last 12 bits stand on the first AM, which still matches it within 1 bit
    if (plan_inner_false[sector]) begin
      false_last[sector] = am_last[sector][0] - 12;
      for (int i = 0; i < 48; i++) begin
        stream[false_last[sector] - 47 + i] = SM_PATTERN[47 - i];
      end
    end
    push_vfo(96);
    push_bits(DS_PATTERN, 48, plan_ds_errors[sector]);
    ds_last[sector] = stream.size() - 1;
    for (int k = 0; k <= plan_last_block[sector]; k++) begin
      if (k > 0) begin
        resync_first[sector][k] = stream.size();
        push_bits({24'd0, RS_PATTERN}, 24, plan_resync_errors[sector][k]);
      end
      block_bytes = {};
      for (int i = 0; i < 20; i++) begin
        sector_data[sector][20 * k + i] = 8'($urandom);
        block_bytes.push_back(sector_data[sector][20 * k + i]);
      end
      block_first[sector][k] = stream.size();
      block_origin = stream.size();
      push_rll(block_bytes);

      // Slip the block by inserting or deleting bits in its middle
      if (plan_slip[sector][k] > 0) begin
        for (int i = 0; i < plan_slip[sector][k]; i++) begin
          stream.insert(block_origin + 120, 1'b0);
        end
      end else if (plan_slip[sector][k] < 0) begin
        for (int i = 0; i < -plan_slip[sector][k]; i++) begin
          stream.delete(block_origin + 120);
        end
      end
      block_end[sector][k] = stream.size() - 1;
    end

    // Invert the planned bits, counted from the sector's first bit
    foreach (flips[i]) begin
      if (flips[i].sector == sector) begin
        stream[sm_last[sector] - 47 + flips[i].offset] = ~stream[sm_last[sector] - 47 + flips[i].offset];
      end
    end

    // A sector broken off is followed at once by the next mark
    if (plan_last_block[sector] == BLOCKS - 1) begin
      push_vfo(144);
    end
  endfunction

  function automatic void clear_plans();
    plan_count = 0;
    events = {};
    flips = {};
    for (int s = 0; s < MAX_SECTORS; s++) begin
      plan_gap[s] = 0;
      plan_false_gap[s] = -1;
      plan_vfo1_cut[s] = 0;
      plan_inner_false[s] = 1'b0;
      plan_ds_lookalike[s] = 1'b0;
      plan_sm_errors[s] = 0;
      plan_sm[s] = SM_PATTERN;
      plan_last_block[s] = BLOCKS - 1;
      plan_ds_errors[s] = 0;
      for (int c = 0; c < 3; c++) begin
        plan_id[s][c] = 32'h0;
        plan_crc_bad[s][c] = 1'b0;
        plan_am_errors[s][c] = 0;
      end
      for (int k = 0; k < BLOCKS; k++) begin
        plan_resync_errors[s][k] = 0;
        plan_slip[s][k] = 0;
      end
    end
  endfunction

  function automatic void add_sector(input int gap);
    logic [31:0] id;
    id = {8'h12, 8'(plan_count * 3), 8'h01, 8'(plan_count)};
    plan_gap[plan_count] = gap;
    for (int c = 0; c < 3; c++) begin
      plan_id[plan_count][c] = id;
    end
    plan_count++;
  endfunction

  function automatic void add_event(input int sector, input int kind, input int block, input int offset, input int cycles);
    event_t e;
    e.sector = sector;
    e.kind = kind;
    e.block = block;
    e.offset = offset;
    e.cycles = cycles;
    events.push_back(e);
  endfunction

  function automatic void add_flip(input int sector, input int offset);
    flip_t f;
    f.sector = sector;
    f.offset = offset;
    flips.push_back(f);
  endfunction

  // Tell whether an AM as built is within the search threshold of its pattern
  function automatic bit am_intact(input int s, input int c);
    logic [23:0] window;
    for (int i = 0; i < 24; i++) begin
      window[23 - i] = stream[am_last[s][c] - 23 + i];
    end
    return $countones(window ^ AM_PATTERN) <= 1;
  endfunction

  function automatic bit any_bad(input int first_bit, input int last_bit);
    for (int c = cycle_of(first_bit); c <= cycle_of(last_bit); c++) begin
      if (cycle_defect[c] || !cycle_lock[c]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit all_locked(input int first_bit, input int last_bit);
    for (int c = cycle_of(first_bit); c <= cycle_of(last_bit); c++) begin
      if (!cycle_lock[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void expect_word(input logic [1:0] kind, input logic [31:0] data, input bit check_data, input int sector, input int index);
    word_t w;
    w.kind = kind;
    w.data = data;
    w.check_data = check_data;
    w.sector = sector;
    w.index = index;
    expected_words.push_back(w);
  endfunction

  // Mark the pad intervals of a started sector
  function automatic void expect_pads(input int mark_last, input int decision, input int gate_stop, input int cutoff = -1);
    int start;
    int gate_last;
    start = decision + 1;
    gate_last = cycle_of(mark_last + 32208);

    // Stop where a later start takes over the pads
    if (cutoff >= 0 && gate_last >= cutoff) begin
      gate_last = cutoff - 1;
    end
    expect_sector[start] = 1'b1;
    for (int c = start; c <= cycle_of(mark_last + 120) && c <= gate_last; c++) begin
      expect_vfo[c] = 1'b1;
    end
    for (int c = cycle_of(mark_last + 409); c <= cycle_of(mark_last + 504) && c <= gate_last; c++) begin
      expect_vfo[c] = 1'b1;
    end
    for (int c = start; c <= gate_last && c < cycle_count; c++) begin
      expect_gate[c] = 8'd1;
    end

    // Leave a few cycles open where the sector is ended early
    if (gate_stop >= 0) begin
      for (int c = gate_stop - 2; c <= gate_last && c < cycle_count; c++) begin
        expect_gate[c] = c <= gate_stop + 2 ? 8'd2 : 8'd0;
      end
    end
  endfunction

  // Predict the FIFO words of one sector from its plan
  function automatic void expect_sector_words(input int s, input bit coasted);
    logic [31:0] id;
    bit id_valid;
    int good;
    bit ds_found;
    int fails;
    int anchor;
    bit cut;
    int gate_stop;
    logic [5:0] status;
    bit resync_ok;
    bit erased;
    logic [31:0] word;
    string erased_list;

    id = 32'd0;
    id_valid = 1'b0;
    good = 0;
    for (int c = 0; c < 3; c++) begin
      if (am_intact(s, c) && !plan_crc_bad[s][c] && all_locked(am_last[s][c] - 23, am_last[s][c])) begin
        if (!id_valid) begin
          id = plan_id[s][c];
        end
        id_valid = 1'b1;
        good++;
      end
    end
    ds_found = plan_ds_errors[s] <= 3 && all_locked(ds_last[s] - 47, ds_last[s]);
    expect_word(KIND_START, id, 1'b1, s, -1);
    gate_stop = -1;
    cut = 1'b0;
    erased_list = "";
    if (ds_found) begin
      fails = 0;
      for (int k = 0; k < BLOCKS; k++) begin
        resync_ok = k == 0 || (plan_resync_errors[s][k] <= 1 && all_locked(resync_first[s][k], resync_first[s][k] + 23));
        if (k > plan_last_block[s]) begin
          cut = 1'b1;
          break;
        end
        fails = resync_ok ? 0 : fails + 1;
        if (fails == 17) begin
          cut = 1'b1;
          gate_stop = cycle_of(resync_first[s][k] + 23 + 3);
          break;
        end
        erased = !resync_ok || any_bad(k == 0 ? block_first[s][k] : resync_first[s][k], block_end[s][k]);
        if (erased) begin
          erased_list = $sformatf("%s %0d", erased_list, k);
        end
        for (int w = 0; w < 5; w++) begin
          for (int j = 0; j < 4; j++) begin
            word[8 * j +: 8] = sector_data[s][20 * k + 4 * w + j];
          end
          expect_word(erased ? KIND_ERASED : KIND_DATA, erased ? 32'd0 : word, plan_slip[s][k] == 0 || erased, s, 5 * k + w);
        end
      end
    end else begin
      anchor = sm_last[s] + 552;
      for (int c = 0; c < 3; c++) begin
        if (am_intact(s, c)) begin
          anchor = am_last[s][c] + 96 * (2 - c) + 216;
        end
      end
      gate_stop = cycle_of(anchor + 12);
    end
    if (erased_list != "") begin
      $display("plan: sector %0d erases blocks%s", s, erased_list);
    end
    status = {cut, !ds_found, coasted, 2'(good), id_valid};
    expect_word(KIND_END, {26'd0, status}, 1'b1, s, 600);
    last_gate_stop = gate_stop;
  endfunction

  // Tell whether a cycle falls in the DS window of a false sector, whose AMs and DS are all missing. Sync
  // detection holds the mark correlator from the cycle of that window's first bit to the cycle of its
  // result. AM windows use a correlator of their own.
  function automatic bit in_false_windows(input int mark_last, input int cycle);
    int expected;
    expected = mark_last + 552;
    return cycle >= cycle_of(expected - 12) && cycle <= cycle_of(expected + 12) + 1;
  endfunction

  // Fail on any mark-like window that SEARCH could take between two planned marks
  function automatic void scan_for_marks(input int first_cycle, input int last_cycle);
    logic [47:0] window;
    bit planned;
    for (int c = first_cycle; c <= last_cycle; c++) begin
      for (int x = 0; x < 6; x++) begin
        planned = 1'b0;
        for (int t = 0; t < plan_count; t++) begin
          planned |= sm_last[t] == 6 * c + x;
        end
        if (planned) begin
          continue;
        end
        for (int i = 0; i < 48; i++) begin
          window[47 - i] = stream[6 * c + x - 47 + i];
        end
        if ($countones(window ^ SM_PATTERN) <= int'(cfg_mark_threshold)) begin
          fail($sformatf("plan: the stream holds a mark at bit %0d, which SEARCH would take; change the test", 6 * c + x));
        end
      end
    end
  endfunction

  // Fail unless AM 3 and ID copy 3 hold a DS within its threshold where a shift of two copies from AM 1 puts the
  // DS, so that the sector tells the two copy-shift rules apart
  function automatic void check_ds_lookalike(input int s);
    logic [47:0] window;
    for (int last = am_last[s][0] + 204; last <= am_last[s][0] + 228; last++) begin
      for (int i = 0; i < 48; i++) begin
        window[47 - i] = stream[last - 47 + i];
      end
      if ($countones(window ^ DS_PATTERN) <= 3) begin
        $display("plan: sector %0d holds a DS at distance %0d ending %0d bits after AM 1", s, $countones(window ^ DS_PATTERN), last - am_last[s][0]);
        return;
      end
    end
    fail($sformatf("plan: sector %0d holds no DS where a shift of two copies puts it; change the test", s));
  endfunction

  function automatic void check_track(input int cycle, input bit value);
    track_check_cycle.push_back(cycle);
    track_check_value.push_back(value);
  endfunction

  // Find the first AM of a sector that sync detection will find, or -1
  function automatic int first_found_copy(input int s);
    for (int c = 0; c < 3; c++) begin
      if (am_intact(s, c) && all_locked(am_last[s][c] - 23, am_last[s][c])) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Check the flywheel after each AM window of a sector started in SEARCH, which stays out of TRACK
  // until the first found AM
  function automatic void check_confirm(input int mark_last, input int found_copy);
    for (int c = 0; c < 3; c++) begin
      check_track(cycle_of(mark_last + 156 + 96 * c) + 6, found_copy >= 0 && c >= found_copy);
    end
  endfunction

  // Follow the flywheel rules to know which sectors start and where
  function automatic void plan_expectations();
    bit track;
    int miss;
    int first_last;
    int period;
    int window;
    int search_from;
    track = 1'b0;
    search_from = -1;
    miss = 0;
    first_last = 0;
    period = int'(cfg_sector_period);
    window = int'(cfg_window);
    started_count = 0;
    coasted_count = 0;
    for (int s = 0; s < plan_count; s++) begin
      int first_cycle;
      int mark_cycle;
      bit mark_ok;
      first_cycle = cycle_of(sm_last[s] - 47);
      mark_cycle = cycle_of(sm_last[s]);
      mark_ok = plan_sm_errors[s] + $countones(plan_sm[s] ^ SM_PATTERN) <= int'(cfg_mark_threshold);
      if (reset_cycle >= 0 && mark_cycle > reset_cycle && (s == 0 || cycle_of(sm_last[s - 1]) < reset_cycle)) begin
        track = 1'b0;
      end
      if (mark_cycle < enable_cycle) begin
        continue;
      end
      if (disable_first >= 0 && mark_cycle > disable_last && s > 0 && cycle_of(sm_last[s - 1]) < disable_first) begin
        track = 1'b0;
      end

      // A false mark found in SEARCH starts a sector without AMs, so the flywheel stays out of TRACK
      if (plan_false_gap[s] >= 0 && !track) begin
        int false_cycle;
        int sync_result;
        false_cycle = cycle_of(false_last[s]);
        sync_result = cycle_of(false_last[s] + 564) + 1;
        started_count++;
        found_mark_cycle.push_back(false_cycle);
        check_track(false_cycle + 8, 1'b0);
        if (mark_ok && in_false_windows(false_last[s], mark_cycle)) begin
          mark_ok = 1'b0;
          $display("plan: sector %0d has its mark in a window of the false sector before it", s);
        end
        if (mark_ok && mark_cycle + 3 <= sync_result) begin
          expect_pads(false_last[s], false_cycle, -1, mark_cycle + 1);
          $display("plan: false mark before sector %0d, dropped by the real mark", s);
        end else begin
          expect_word(KIND_START, 32'd0, 1'b1, s, -1);
          expect_word(KIND_END, 32'b010000, 1'b1, s, 600);
          expect_pads(false_last[s], false_cycle, cycle_of(false_last[s] + 564));
          check_confirm(false_last[s], -1);
          $display("plan: false mark before sector %0d, streamed with data_sync_missing", s);
        end
        search_from = false_cycle + 1;
      end

      if (mark_ok && (!track || (first_cycle - first_last - period <= window && first_last + period - first_cycle <= window))) begin
        int found_copy;
        if (search_from >= 0) begin
          scan_for_marks(search_from, mark_cycle - 1);
          search_from = -1;
        end
        found_copy = first_found_copy(s);
        check_track(mark_cycle + 8, track);

        // A mark found just before the first AM drops the sector, and the first AM result of the dropped
        // sector, which comes in the new start's cycle, must not move the flywheel
        if (plan_inner_false[s] && !track) begin
          int false_cycle;
          false_cycle = cycle_of(false_last[s]);
          if (false_cycle + 3 != cycle_of(am_last[s][0]) + 1) begin
            fail("plan: the false start pulse does not meet the first AM result");
          end
          started_count += 2;
          found_mark_cycle.push_back(mark_cycle);
          found_mark_cycle.push_back(false_cycle);
          expect_pads(sm_last[s], mark_cycle, -1, false_cycle + 1);
          expect_word(KIND_START, 32'd0, 1'b1, s, -1);
          expect_word(KIND_END, 32'b010000, 1'b1, s, 600);
          expect_pads(false_last[s], false_cycle, cycle_of(false_last[s] + 564));
          check_confirm(false_last[s], -1);
          search_from = false_cycle + 1;
          $display("plan: sector %0d found and dropped by a mark ending in cycle %0d, which streams with data_sync_missing", s, false_cycle);
          continue;
        end
        if (!track) begin
          check_confirm(sm_last[s], found_copy);
        end

        // Out of TRACK the flywheel waits in CONFIRM for any of the three AMs
        track = track || found_copy >= 0;
        if (!track) begin
          search_from = mark_cycle + 1;
        end
        miss = 0;
        first_last = first_cycle;
        started_count++;
        found_mark_cycle.push_back(mark_cycle);
        expect_sector_words(s, 1'b0);
        expect_pads(sm_last[s], mark_cycle, last_gate_stop);
        $display("plan: sector %0d found, mark ends in cycle %0d at bit %0d of the cycle", s, mark_cycle, sm_last[s] % 6);
        if (!track) begin
          $display("plan: sector %0d has no AM, so the flywheel returns to SEARCH", s);
        end else if (found_copy > 0) begin
          $display("plan: sector %0d moves the flywheel to TRACK at AM %0d", s, found_copy + 1);
        end
      end else if (track && miss < int'(cfg_coast_limit)) begin
        int predicted;
        predicted = first_last + period;
        miss++;
        first_last = predicted;
        started_count++;
        coasted_count++;
        found_mark_cycle.push_back(-1);
        expect_sector_words(s, 1'b1);
        expect_pads(6 * (predicted + 8) + 2, predicted + 8 + window, last_gate_stop);
        $display("plan: sector %0d coasted from the predicted first cycle %0d", s, predicted);
      end else begin
        track = 1'b0;
        $display("plan: sector %0d not read", s);
      end
    end

    // The flywheel coasts once more at the end of the stream
    if (track && miss < int'(cfg_coast_limit) && first_last + period + 8 + window + 1 < cycle_count) begin
      expect_pads(6 * (first_last + period + 8) + 2, first_last + period + 8 + window, -1);
      found_mark_cycle.push_back(-1);
      started_count++;
      coasted_count++;
      $display("plan: coasting after the last sector");
    end
  endfunction

  // Turn the plans into a stream, lock and defect, and expectations
  function automatic void build_stream();
    stream = {};
    expected_words = {};
    found_mark_cycle = {};
    track_check_cycle = {};
    track_check_value = {};
    push_vfo(240);
    for (int s = 0; s < plan_count; s++) begin
      build_sector(s);
    end
    push_vfo(600);
    while (stream.size() % 6 != 0) begin
      stream.push_back(1'b0);
    end
    cycle_count = stream.size() / 6;
    cycle_lock = new[cycle_count];
    cycle_defect = new[cycle_count];
    expect_gate = new[cycle_count];
    expect_vfo = new[cycle_count];
    expect_sector = new[cycle_count];
    for (int c = 0; c < cycle_count; c++) begin
      cycle_lock[c] = 1'b1;
      cycle_defect[c] = 1'b0;
      expect_gate[c] = 8'd0;
      expect_vfo[c] = 1'b0;
      expect_sector[c] = 1'b0;
    end
    foreach (events[i]) begin
      int position;
      if (events[i].kind == EVENT_DEFECT_BLOCK || events[i].kind == EVENT_LOCK_BLOCK) begin
        position = block_first[events[i].sector][events[i].block] + events[i].offset;
      end else begin
        position = resync_first[events[i].sector][events[i].block] + events[i].offset;
      end
      for (int c = cycle_of(position); c < cycle_of(position) + events[i].cycles; c++) begin
        if (events[i].kind == EVENT_DEFECT_BLOCK || events[i].kind == EVENT_DEFECT_RESYNC) begin
          cycle_defect[c] = 1'b1;
        end else begin
          cycle_lock[c] = 1'b0;
        end
      end
    end

    // Check the sectors planned to hold a DS lookalike
    for (int s = 0; s < plan_count; s++) begin
      if (plan_ds_lookalike[s]) begin
        check_ds_lookalike(s);
      end
    end
    plan_expectations();

    // Nothing is expected from a sector that a reset cuts off until the next mark
    if (reset_cycle >= 0) begin
      int resume;
      resume = cycle_count;
      for (int s = plan_count - 1; s >= 0; s--) begin
        if (cycle_of(sm_last[s]) > reset_cycle) begin
          resume = cycle_of(sm_last[s]);
        end
      end
      for (int c = reset_cycle - 2; c <= resume && c < cycle_count; c++) begin
        expect_gate[c] = 8'd0;
        expect_vfo[c] = 1'b0;
        expect_sector[c] = 1'b0;
      end
    end
    $display("built %0d sectors, %0d channel bits, %0d cycles, %0d words expected", plan_count, stream.size(), cycle_count, expected_words.size());
  endfunction

  // Define the scenarios
  function automatic void plan_test(input string name);
    clear_plans();
    enable_cycle = 0;
    disable_first = -1;
    disable_last = -1;
    reset_cycle = -1;
    cfg_mark_threshold = 6'd4;
    case (name)
      "phases": begin
        add_sector(2);
        for (int s = 1; s < 7; s++) begin
          add_sector(1);
        end
        plan_sm_errors[1] = 4;
        plan_am_errors[2][0] = 1;
        plan_ds_errors[3] = 3;
        plan_resync_errors[4][7] = 1;
        plan_resync_errors[4][119] = 1;
      end
      "ids": begin
        for (int s = 0; s < 6; s++) begin
          add_sector(s == 0 ? 3 : 0);
        end
        plan_crc_bad[0][0] = 1'b1;
        plan_crc_bad[1][0] = 1'b1;
        plan_crc_bad[1][1] = 1'b1;
        plan_crc_bad[2][0] = 1'b1;
        plan_crc_bad[2][1] = 1'b1;
        plan_crc_bad[2][2] = 1'b1;
        plan_am_errors[3][0] = 3;
        plan_id[3][1] = 32'hA1B2C3D4;
        plan_id[3][2] = 32'h55667788;
        plan_id[4][1] = 32'h0BADF00D;
        plan_id[4][2] = 32'hDEADBEEF;
        plan_am_errors[5][1] = 2;
        plan_crc_bad[5][0] = 1'b1;
      end
      "erasures": begin
        add_sector(5);
        add_sector(0);
        add_event(0, EVENT_DEFECT_BLOCK, 5, 100, 1);
        add_event(0, EVENT_DEFECT_BLOCK, 9, 239, 1);
        add_event(0, EVENT_DEFECT_BLOCK, 12, 0, 1);
        add_event(0, EVENT_LOCK_BLOCK, 20, 60, 3);
        add_event(0, EVENT_LOCK_RESYNC, 31, 0, 5);
        add_event(0, EVENT_DEFECT_RESYNC, 50, 10, 1);
        plan_resync_errors[0][60] = 2;
        plan_resync_errors[0][61] = 1;
        add_event(1, EVENT_DEFECT_BLOCK, 0, 0, 1);
        add_event(1, EVENT_DEFECT_BLOCK, 119, 200, 2);
      end
      "coast": begin
        add_sector(4);
        add_sector(2);
        add_sector(0);
        add_sector(20);
        add_sector(0);
        add_sector(0);
        add_sector(1);
        plan_sm_errors[1] = 14;
        plan_sm_errors[3] = 14;
        plan_sm_errors[4] = 14;
        plan_sm_errors[5] = 14;
      end
      "coast_wide_am1": begin
        // A coasted sector at its prediction with AM 1 damaged, at WINDOW 15, whose first wide window reaches
        // AM 2
        cfg_window = 4'd15;
        add_sector(2);
        add_sector(0);
        add_sector(0);
        plan_sm_errors[1] = 12;
        plan_am_errors[1][0] = 2;
      end
      "coast_wide_split": begin
        // Coasted sectors with AM 1 damaged, each a few bits later than the last, so that AM 2 ends just past
        // AM 1's wide window, in the cycle in which that window closes
        cfg_window = 4'd15;
        add_sector(2);
        for (int k = 0; k < 5; k++) begin
          add_sector(6 + k);
          plan_sm_errors[plan_count - 1] = 12;
          plan_am_errors[plan_count - 1][0] = 2;
          add_sector(0);
        end
      end
      "coast_wide_late": begin
        // Coasted sectors 96 bits after their prediction at WINDOW 15 with AM 2 damaged, whose AM 3 and ID copy 3
        // are damaged into a DS where a shift of two copies from AM 1 would put it. The sector after each comes
        // back to the prediction.
        cfg_window = 4'd15;
        add_sector(3);
        for (int k = 0; k < 2; k++) begin
          add_sector(96);
          plan_sm_errors[plan_count - 1] = 12;
          plan_am_errors[plan_count - 1][1] = 2;
          plan_ds_lookalike[plan_count - 1] = 1'b1;
          for (int c = 0; c < 3; c++) begin
            plan_id[plan_count - 1][c] = k == 0 ? 32'h88620000 : 32'h99180000;
          end
          if (k == 0) begin
            add_flip(plan_count - 1, 375);
            add_flip(plan_count - 1, 377);
            add_flip(plan_count - 1, 396);
          end else begin
            add_flip(plan_count - 1, 363);
            add_flip(plan_count - 1, 376);
          end
          add_sector(-96);
        end
      end
      "coast_wide_early", "coast_wide_early_14": begin
        // Coasted sectors before their prediction with AM 1 and AM 2 damaged, so that AM 1's wide window takes
        // AM 3. The sector after each comes back to the prediction.
        int early [$];
        cfg_window = name == "coast_wide_early" ? 4'd15 : 4'd14;
        early = name == "coast_wide_early" ? '{96, 90, 102} : '{96};
        add_sector(3);
        foreach (early[k]) begin
          add_sector(-early[k]);
          plan_sm_errors[plan_count - 1] = 12;
          plan_am_errors[plan_count - 1][0] = 2;
          plan_am_errors[plan_count - 1][1] = 2;
          add_sector(early[k]);
        end
      end
      "slips": begin
        add_sector(1);
        add_sector(0);
        plan_slip[0][10] = 1;
        plan_slip[0][40] = -1;
        plan_slip[0][70] = 3;
        plan_slip[0][90] = -3;
        plan_slip[0][119] = 2;
      end
      "cut": begin
        add_sector(4);
        add_sector(0);
        add_sector(0);
        for (int k = 30; k <= 46; k++) begin
          plan_resync_errors[0][k] = 4;
        end
        for (int k = 60; k <= 75; k++) begin
          plan_resync_errors[1][k] = 4;
        end
      end
      "nods": begin
        add_sector(3);
        add_sector(0);
        add_sector(0);
        plan_ds_errors[0] = 8;
        plan_am_errors[1][2] = 4;
        plan_ds_errors[1] = 8;
      end
      "tie": begin
        // Two alignments of one cycle at distance 8, so the earlier must win
        cfg_mark_threshold = 6'd8;
        add_sector(5);
        add_sector(0);
        plan_sm[0] = 48'b100000000001100000100000001011100000011000000000;
      end
      "abort": begin
        // Read enable drops in sector 1, which breaks off for a new mark found in search
        add_sector(1);
        add_sector(0);
        add_sector(3);
        add_sector(0);
        plan_last_block[1] = 50;
        disable_first = 6000;
        disable_last = 6010;
      end
      "confirm": begin
        // A mark pattern 30 bits before the real mark, which drops its sector
        add_sector(3);
        add_sector(0);
        add_sector(0);
        plan_false_gap[0] = 30;
      end
      "confirm_late": begin
        // The false sector ends with data_sync_missing before the real mark comes
        add_sector(3);
        add_sector(0);
        add_sector(0);
        plan_false_gap[0] = 600;
      end
      "confirm_blocked": begin
        // The real mark falls in the false sector's DS window, so the next mark is taken in SEARCH
        add_sector(3);
        add_sector(0);
        add_sector(0);
        plan_false_gap[0] = 504;
      end
      "confirm_am_window": begin
        // The real mark falls in the false sector's first AM window and is found there
        add_sector(3);
        add_sector(0);
        add_sector(0);
        plan_false_gap[0] = 100;
      end
      "confirm_race": begin
        // The first AM comes 6 bits early, right behind a mark pattern whose start drops the sector
        add_sector(2);
        add_sector(0);
        add_sector(0);
        plan_vfo1_cut[0] = 6;
        plan_inner_false[0] = 1'b1;
      end
      "damaged": begin
        // First AM lost after SEARCH, so TRACK starts at AM 2 and coasts over the marks 5 cycles late
        add_sector(2);
        add_sector(30);
        add_sector(0);
        plan_am_errors[0][0] = 3;
      end
      "damaged_two": begin
        // AM 1 and AM 2 lost after SEARCH, so TRACK starts at AM 3
        add_sector(2);
        add_sector(30);
        add_sector(0);
        plan_am_errors[0][0] = 3;
        plan_am_errors[0][1] = 2;
      end
      "damaged_all": begin
        // All three AMs lost after SEARCH, so the flywheel returns to SEARCH and finds the late mark
        add_sector(2);
        add_sector(30);
        add_sector(0);
        plan_am_errors[0][0] = 3;
        plan_am_errors[0][1] = 2;
        plan_am_errors[0][2] = 4;
      end
      "reset": begin
        add_sector(2);
        add_sector(0);
        add_sector(5);
        add_sector(0);
        enable_cycle = 2000;
        reset_cycle = 9000;
      end
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
  endfunction

  // Pulse the reset between two edges and check that the pads fall only at the next edge
  task automatic pulse_reset();
    logic gate_before;
    #5;
    gate_before = rd_gate;
    rst_n = 1'b0;
    #1;
    if (rd_gate !== gate_before) begin
      fail("rd_gate changed in mid-cycle at reset");
    end
    if (gate_before !== 1'b1) begin
      fail("reset test expects rd_gate high when the reset asserts");
    end
    @(posedge clk);
    #1;
    if (rd_gate !== 1'b0 || rd_acq !== 1'b0 || rd_sector !== 1'b0) begin
      fail("pads not low after the first edge in reset");
    end
    repeat (4) @(posedge clk);
    if (rd_gate !== 1'b0 || rd_acq !== 1'b0 || rd_sector !== 1'b0 || fifo_write !== 1'b0) begin
      fail("outputs not low during reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset pulsed at cycle %0d", reset_cycle);
  endtask

  // Drive the stream and check the pads and FIFO words
  task automatic run_stream();
    int n;
    int next_mark;
    int aborted_sector;
    n = 0;
    next_mark = 0;
    aborted_sector = -1;
    for (int i = 0; i < 6; i++) begin
      acq_figure[i] = 0;
    end
    acq_worst = 0;
    while (n < cycle_count + 3) begin
      @(negedge clk);
      if (n == reset_cycle) begin
        pulse_reset();
        // Drop what the cut-off sector still owed
        if (expected_words.size() > 0) begin
          aborted_sector = expected_words[0].sector;
          while (expected_words.size() > 0 && expected_words[0].sector == aborted_sector) begin
            void'(expected_words.pop_front());
          end
          $display("reset: sector %0d dropped", aborted_sector);
        end
        n += 6;
        continue;
      end

      // Check the pads for the stream cycle three edges back
      if (n >= 3 && rst_n) begin
        int m;
        bit gate_expected;
        bit acq_expected;
        m = n - 3;
        if (m < cycle_count) begin
          gate_expected = expect_gate[m] == 8'd1;
          acq_expected = gate_expected && (expect_vfo[m] || !cycle_lock[m]);
          if (expect_gate[m] != 8'd2) begin
            if (rd_gate !== gate_expected) begin
              fail($sformatf("rd_gate %b, expected %b, stream cycle %0d", rd_gate, gate_expected, m));
            end
            if (rd_acq !== acq_expected) begin
              fail($sformatf("rd_acq %b, expected %b, stream cycle %0d", rd_acq, acq_expected, m));
            end
          end
          if (rd_sector !== expect_sector[m]) begin
            fail($sformatf("rd_sector %b, expected %b, stream cycle %0d", rd_sector, expect_sector[m], m));
          end
        end

        // Count edges from the one that sampled the mark's last bit
        if (rd_sector === 1'b1 && next_mark < found_mark_cycle.size()) begin
          if (found_mark_cycle[next_mark] >= 0) begin
            int count;
            int phase;
            count = n - found_mark_cycle[next_mark];
            phase = 0;
            for (int s = 0; s < plan_count; s++) begin
              if (cycle_of(sm_last[s]) == found_mark_cycle[next_mark]) begin
                phase = (sm_last[s] - 47) % 6;
              end
            end
            if (rd_acq !== 1'b1) begin
              fail("rd_acq not high with rd_sector");
            end
            acq_figure[phase] = count;
            if (count > acq_worst) begin
              acq_worst = count;
            end
            $display("sector start at cycle %0d: mark_acq %0d edges, phase %0d", n, count, phase);
          end else begin
            $display("sector start at cycle %0d: coasted", n);
          end
          next_mark++;
        end
      end

      // Check READ_STATUS bit 0 where the plan knows the flywheel state
      foreach (track_check_cycle[i]) begin
        if (track_check_cycle[i] == n && rst_n && status_track !== track_check_value[i]) begin
          fail($sformatf("status_track %b, expected %b, stream cycle %0d", status_track, track_check_value[i], n));
        end
      end

      // Compare each word written to the FIFO
      if (fifo_write === 1'b1 && rst_n) begin
        if (expected_words.size() == 0) begin
          fail($sformatf("unexpected word kind %b data %h", fifo_kind, fifo_data));
        end else begin
          word_t w;
          w = expected_words.pop_front();
          if (fifo_kind !== w.kind || (w.check_data && fifo_data !== w.data)) begin
            fail($sformatf("sector %0d word %0d: kind %b data %h, expected kind %b data %h%s", w.sector, w.index, fifo_kind, fifo_data, w.kind, w.data, w.check_data ? "" : " (data not checked)"));
          end
          if (fifo_kind == KIND_DATA) begin
            received_data++;
          end
          if (fifo_kind == KIND_ERASED) begin
            received_erased++;
          end
          if (w.kind == KIND_START) begin
            $display("sector %0d start word %h", w.sector, fifo_data);
            received_data = 0;
            received_erased = 0;
          end
          if (w.index == 599) begin
            front_end = n - cycle_of(block_end[w.sector][BLOCKS - 1]);
            if (front_end > front_end_worst) begin
              front_end_worst = front_end;
            end
          end
          if (w.kind == KIND_END) begin
            $display("sector %0d end word %h after %0d data and %0d erased words", w.sector, fifo_data, received_data, received_erased);
          end
        end
      end

      // Present the next six channel bits, the earliest on rd_data[5]
      if (n < cycle_count) begin
        for (int i = 0; i < 6; i++) begin
          rd_data[5 - i] = stream[6 * n + i];
        end
        rd_lock = cycle_lock[n];
        rd_defect = cycle_defect[n];
      end else begin
        rd_data = 6'b100100;
        rd_lock = 1'b1;
        rd_defect = 1'b0;
      end
      cfg_read_enable = n >= enable_cycle && (n < disable_first || n > disable_last);
      n++;
    end
    repeat (60) @(negedge clk);
  endtask

  // Run one scenario
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "phases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    front_end_worst = 0;
    $display("test %s, seed %0d", test_name, seed);
    check_encoder();
    plan_test(test_name);
    build_stream();
    cfg_read_enable = enable_cycle == 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_stream();

    if (expected_words.size() != 0) begin
      fail($sformatf("%0d expected words never written, first: sector %0d word %0d", expected_words.size(), expected_words[0].sector, expected_words[0].index));
    end
    if (int'(count_sectors_read) != started_count && reset_cycle < 0) begin
      fail($sformatf("count_sectors_read %0d, expected %0d", count_sectors_read, started_count));
    end
    if (int'(count_marks_missed) != coasted_count && reset_cycle < 0) begin
      fail($sformatf("count_marks_missed %0d, expected %0d", count_marks_missed, coasted_count));
    end
    if (test_name == "phases") begin
      for (int p = 0; p < 6; p++) begin
        if (acq_figure[p] != 4) begin
          fail($sformatf("mark_acq at phase %0d is %0d, expected 4", p, acq_figure[p]));
        end
      end
      $display("FIGURE mark_acq_cycles %0d", acq_worst);
    end
    if (front_end_worst > 0) begin
      $display("front end: %0d edges from the one that samples the last bit of block 119 to its last word in the FIFO register", front_end_worst);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
