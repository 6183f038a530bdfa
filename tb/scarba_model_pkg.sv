// Channel stream and expected chip behaviour
package scarba_model_pkg;
  import scarba_code_pkg::*;

  // rd_clk edges from the sampling edge to the pad
  localparam int LATENCY = 3;

  // Flywheel states
  localparam int SEARCH = 0;
  localparam int TRACK = 1;
  localparam int CONFIRM = 2;

  // rd_clk cycles from the bit that decides an AM to the flywheel's new state
  localparam int CONFIRM_DELAY = 2;

  // rd_clk cycles from the write's last spi_sck edge to its copy in the read domain
  // spi_csn rises 2.4 cycles after that edge, and the copy loads 2 to 3 cycles after spi_csn.
  localparam int CONFIG_DELAY = 5;

  localparam byte LOW = 0;
  localparam byte HIGH = 1;
  localparam byte ANY = 2;

  localparam int CONTROL = 'h01;
  localparam int MARK_THRESHOLD = 'h02;
  localparam int SECTOR_PERIOD = 'h03;
  localparam int FLYWHEEL = 'h04;
  localparam int IRQ_CLEAR = 'h05;
  localparam int CHIP_RESET = -1;

  // Sector as written on the disc, with its impairments
  class sector_plan;
    byte_t id [3][4];
    byte_t bytes [2400];
    byte_t errors [2400];
    int sm_flips;
    bit sm_destroy;
    int am_flips [3];
    bit am_destroy [3];
    bit crc_corrupt [3];
    bit ds_destroy;
    bit resync_destroy [120];
    int slip_block [$];
    int slip_offset [$];
    bit slip_insert [$];
    int cut_block;
    int end_block;
    int phase;
    int gap_bits;
    bit expect_exact;
    int erase_block [$];
    int erase_how [$];
    bit avoid [120];
    int flag_from [$];
    int flag_to [$];
    int flag_kind [$];
    int first_bit;
    int block_first_bit [120];
    int data_end_bit;

    function new();
      cut_block = -1;
      end_block = 120;
      phase = -1;
      gap_bits = 0;
      sm_flips = 0;
      sm_destroy = 0;
      ds_destroy = 0;
      expect_exact = 1;
      for (int i = 0; i < 3; i++) begin
        am_flips[i] = 0;
        am_destroy[i] = 0;
        crc_corrupt[i] = 0;
      end
      for (int k = 0; k < 120; k++) begin
        resync_destroy[k] = 0;
        avoid[k] = 0;
      end
      for (int i = 0; i < 2400; i++)
        errors[i] = 0;
    endfunction

    // Fill the ID and the payload, then encode every codeword
    function void fill(int track, int head, int number);
      for (int c = 0; c < 3; c++) begin
        id[c][0] = byte_t'(track >> 8);
        id[c][1] = byte_t'(track);
        id[c][2] = byte_t'(head);
        id[c][3] = byte_t'(number);
      end
      fill_payload();
    endfunction

    // Draw new data bytes and encode every codeword
    function void fill_payload();
      byte_t codeword [BLOCKS];
      for (int cw = 0; cw < CODEWORDS; cw++) begin
        for (int k = 0; k < DATA_BLOCKS; k++)
          codeword[k] = byte_t'($urandom);
        coding::rs_encode(codeword);
        for (int k = 0; k < BLOCKS; k++)
          bytes[k * CODEWORDS + cw] = codeword[k];
      end
    endfunction

    // Put e byte errors into each codeword, outside the given blocks
    function void add_errors(int per_codeword);
      for (int cw = 0; cw < CODEWORDS; cw++) begin
        int placed;
        placed = 0;
        while (placed < per_codeword) begin
          int k;
          k = $urandom_range(119, 0);
          if (!avoid[k] && errors[k * CODEWORDS + cw] == 0) begin
            errors[k * CODEWORDS + cw] = byte_t'($urandom_range(255, 1));
            placed++;
          end
        end
      end
    endfunction

    function void add_error_in_codeword(int cw, int count);
      int placed;
      placed = 0;
      while (placed < count) begin
        int k;
        k = $urandom_range(119, 0);
        if (!avoid[k] && errors[k * CODEWORDS + cw] == 0) begin
          errors[k * CODEWORDS + cw] = byte_t'($urandom_range(255, 1));
          placed++;
        end
      end
    endfunction

    function void add_slip(int block, int offset, bit insert);
      avoid[block] = 1;
      slip_block.push_back(block);
      slip_offset.push_back(offset);
      slip_insert.push_back(insert);
    endfunction
  endclass

  // Sector as the chip should see it
  class sector_record;
    int number;
    int mark_cycle;
    int first_bit;
    bit coasted;
    bit am_found [3];
    int am_position [3];
    bit copy_good [3];
    bit id_valid;
    byte_t id [4];
    int good_copies;
    bit ds_missing;
    int ds_position;
    bit cut_short;
    int blocks;
    int block_start [120];
    bit block_erased [120];
    byte_t bytes [2400];
    int word_cycle [600];
    int start_word_cycle;
    int end_cycle;
    int last_bit_cycle;
    bit aborted;
    bit closed_by_start;
    int abort_cycle;
    int window;
    int sync_from [3];
    int sync_to [3];
    int ds_from [$];
    int ds_to [$];
    sector_plan plan;

    function new();
      aborted = 0;
      closed_by_start = 0;
      cut_short = 0;
      ds_missing = 0;
      blocks = 0;
      last_bit_cycle = -1;
      plan = null;
      for (int k = 0; k < 120; k++)
        block_erased[k] = 0;
      for (int i = 0; i < 2400; i++)
        bytes[i] = 0;
      for (int w = 0; w < 600; w++)
        word_cycle[w] = 1 << 30;
    endfunction

    // Words the read path wrote before the given cycle
    function int words_before(int cycle);
      int count;
      count = 0;
      for (int w = 0; w < blocks * 5; w++)
        if (word_cycle[w] < cycle)
          count = w + 1;
      return count;
    endfunction
  endclass

  // Expected burst with one or more candidate contents
  class burst_expectation;
    sector_record sector;
    int candidates;
    logic [15:0] words [$];
    int corrected [$];
    int uncorrectable [$];
    bit truncatable;
    int last_bit_cycle;
    int number;

    function new();
      candidates = 0;
      truncatable = 0;
      last_bit_cycle = -1;
    endfunction
  endclass

  typedef struct {
    int cycle;
    int address;
    int data;
  } write_t;

  // Stream, model and expectations of one run
  class channel_model;

    // Stream
    bit stream_bits [$];
    bit cycle_lock [];
    bit cycle_defect [];
    int stream_cycles;
    int filler_count;
    int tail_cycles;

    write_t writes [$];

    // Model results
    sector_plan plans [$];
    sector_record sectors [$];
    burst_expectation bursts [$];
    byte exp_gate [];
    byte exp_acq [];
    byte exp_sector [];
    int pulse_from [$];
    int pulse_to [$];
    byte status_track [];
    byte status_miss [];
    byte status_coasted [];
    int overrun_cycle [$];
    int drop_low_from [$];
    int drop_low_to [$];
    int drop_high_from [$];
    int drop_high_to [$];
    int model_errors;
    string model_messages [$];
    real core_period_ns = 7.299;

    // Tolerances of the core timing estimate, in core_clk cycles
    int fill_cycles_per_word = 1;
    int decode_cycles_max = 1600;
    int skip_cycles_max = 100;
    int front_cycles_max = 150;

    function void model_error(string text);
      model_errors++;
      model_messages.push_back(text);
    endfunction

    function void clear_stream();
      stream_bits.delete();
      writes.delete();
      plans.delete();
      sectors.delete();
      bursts.delete();
      pulse_from.delete();
      pulse_to.delete();
      overrun_cycle.delete();
      drop_low_from.delete();
      drop_low_to.delete();
      drop_high_from.delete();
      drop_high_to.delete();
      model_errors = 0;
      model_messages.delete();
      filler_count = 0;
      tail_cycles = 0;
    endfunction

    function void push_filler(int count);
      for (int i = 0; i < count; i++) begin
        stream_bits.push_back(filler_count % 3 == 0);
        filler_count++;
      end
    endfunction

    function void push_vfo(int repeats);
      for (int i = 0; i < repeats; i++) begin
        stream_bits.push_back(1);
        stream_bits.push_back(0);
        stream_bits.push_back(0);
      end
    endfunction

    function void push_pattern48(logic [47:0] pattern, int flips);
      logic [47:0] value;
      value = pattern;
      for (int placed = 0; placed < flips; ) begin
        int position;
        position = $urandom_range(47, 0);
        if (value[position] == pattern[position]) begin
          value[position] = ~value[position];
          placed++;
        end
      end
      for (int i = 47; i >= 0; i--)
        stream_bits.push_back(value[i]);
    endfunction

    function void push_pattern24(logic [23:0] pattern, int flips);
      logic [23:0] value;
      value = pattern;
      for (int placed = 0; placed < flips; ) begin
        int position;
        position = $urandom_range(23, 0);
        if (value[position] == pattern[position]) begin
          value[position] = ~value[position];
          placed++;
        end
      end
      for (int i = 23; i >= 0; i--)
        stream_bits.push_back(value[i]);
    endfunction

    function void push_random_rll(int bits);
      byte_t data [];
      bit encoded [$];
      data = new[(bits + 11) / 12];
      foreach (data[i])
        data[i] = byte_t'($urandom);
      coding::rll_encode(data, encoded);
      for (int i = 0; i < bits; i++)
        stream_bits.push_back(encoded[i]);
    endfunction

    // Append a sector to the stream
    function void place_sector(sector_plan plan);
      byte_t id_bytes [];
      byte_t block_bytes [];
      logic [15:0] crc;
      byte_t id4 [4];

      push_filler(plan.gap_bits);
      if (plan.phase >= 0)
        while (stream_bits.size() % 6 != plan.phase)
          push_filler(1);
      plan.first_bit = stream_bits.size();

      // mark, VFO1 and the ID copies
      if (plan.sm_destroy)
        push_vfo(16);
      else
        push_pattern48(SM_PATTERN, plan.sm_flips);
      push_vfo(40);
      for (int c = 0; c < 3; c++) begin
        if (plan.am_destroy[c])
          push_vfo(8);
        else
          push_pattern24(AM_PATTERN, plan.am_flips[c]);
        for (int i = 0; i < 4; i++)
          id4[i] = plan.id[c][i];
        crc = coding::crc16(id4);
        if (plan.crc_corrupt[c])
          crc = crc ^ 16'h0100;
        id_bytes = new[6];
        for (int i = 0; i < 4; i++)
          id_bytes[i] = id4[i];
        id_bytes[4] = crc[15:8];
        id_bytes[5] = crc[7:0];
        coding::rll_encode(id_bytes, stream_bits);
      end
      push_vfo(32);
      if (plan.ds_destroy)
        push_vfo(16);
      else
        push_pattern48(DS_PATTERN, 0);

      // data field
      for (int k = 0; k < BLOCKS; k++) begin
        bit encoded [$];
        if (k >= plan.end_block)
          break;
        if (k > 0) begin
          if (plan.cut_block >= 0 && k >= plan.cut_block)
            push_random_rll(RESYNC_BITS);
          else if (plan.resync_destroy[k])
            push_vfo(8);
          else
            push_pattern24(RS_PATTERN, 0);
        end
        plan.block_first_bit[k] = stream_bits.size();
        block_bytes = new[BLOCK_BYTES];
        for (int i = 0; i < BLOCK_BYTES; i++)
          if (plan.cut_block >= 0 && k >= plan.cut_block)
            block_bytes[i] = byte_t'($urandom);
          else
            block_bytes[i] = plan.bytes[k * CODEWORDS + i] ^ plan.errors[k * CODEWORDS + i];
        coding::rll_encode(block_bytes, encoded);

        // slips, latest offset first
        for (int s = plan.slip_block.size() - 1; s >= 0; s--) begin
          if (plan.slip_block[s] == k) begin
            if (plan.slip_insert[s])
              encoded.insert(plan.slip_offset[s], encoded[plan.slip_offset[s]]);
            else
              encoded.delete(plan.slip_offset[s]);
          end
        end
        foreach (encoded[i])
          stream_bits.push_back(encoded[i]);
      end
      plan.data_end_bit = stream_bits.size() - 1;
      if (plan.end_block == BLOCKS)
        push_vfo(48);
      plans.push_back(plan);
    endfunction

    // Close the stream with filler and size the cycle arrays
    function void finish_stream(int tail);
      int cycles;
      push_filler(tail * 6);
      while (stream_bits.size() % 6 != 0)
        push_filler(1);
      cycles = stream_bits.size() / 6;
      stream_cycles = cycles;
      tail_cycles = tail;
      cycle_lock = new[cycles];
      cycle_defect = new[cycles];
      for (int c = 0; c < cycles; c++) begin
        cycle_lock[c] = 1;
        cycle_defect[c] = 0;
      end
    endfunction

    function void set_defect_bits(int first, int last);
      for (int c = first / 6; c <= last / 6; c++)
        cycle_defect[c] = 1;
    endfunction

    function void set_lock_low_bits(int first, int last);
      for (int c = first / 6; c <= last / 6; c++)
        cycle_lock[c] = 0;
    endfunction

    function logic [5:0] cycle_data(int c);
      logic [5:0] value;
      for (int j = 0; j < 6; j++)
        value[5 - j] = stream_bits[6 * c + j];
      return value;
    endfunction

    function bit bit_at(int g);
      if (g < 0 || g >= stream_bits.size())
        return 0;
      return stream_bits[g];
    endfunction

    function int distance24(int position, logic [23:0] pattern);
      int count;
      count = 0;
      for (int i = 0; i < 24; i++)
        if (bit_at(position + i) != pattern[23 - i])
          count++;
      return count;
    endfunction

    function int distance48(int position, logic [47:0] pattern);
      int count;
      count = 0;
      for (int i = 0; i < 48; i++)
        if (bit_at(position + i) != pattern[47 - i])
          count++;
      return count;
    endfunction

    function bit lock_over(int first, int last);
      if (first < 0)
        first = 0;
      for (int c = first / 6; c <= last / 6 && c < stream_cycles; c++)
        if (!cycle_lock[c])
          return 0;
      return 1;
    endfunction

    function bit clean_over(int first, int last);
      if (first < 0)
        first = 0;
      for (int c = first / 6; c <= last / 6 && c < stream_cycles; c++)
        if (!cycle_lock[c] || cycle_defect[c])
          return 0;
      return 1;
    endfunction

    // Decode RLL words starting at a bit position
    function void rll_decode_at(int position, int bytes_count, ref byte_t out_bytes []);
      int words;
      logic [2:0] word_value [];
      words = bytes_count * 4;
      word_value = new[words];
      for (int w = 0; w < words; w++)
        word_value[w] = {bit_at(position + 3 * w), bit_at(position + 3 * w + 1), bit_at(position + 3 * w + 2)};
      out_bytes = new[bytes_count];
      for (int i = 0; i < bytes_count; i++)
        out_bytes[i] = 0;
      for (int w = 0; w < words; w++) begin
        logic [1:0] pair;
        pair = coding::rll_pair((w > 0) ? word_value[w - 1] : 3'b000, w > 0, word_value[w],
                        (w + 1 < words) ? word_value[w + 1] : 3'b000, w + 1 < words);
        out_bytes[w / 4][7 - 2 * (w % 4) -: 2] = pair;
      end
    endfunction

    // Configuration seen by the read domain at a cycle
    int initial_config [0:5] = '{'h5ca0, 'h0001, 'h0004, 5400, 'h0024, 'h0000};

    function int default_config(int address);
      case (address)
        CONTROL: return 'h0001;
        MARK_THRESHOLD: return 4;
        SECTOR_PERIOD: return 5400;
        FLYWHEEL: return 'h24;
        default: return 0;
      endcase
    endfunction

    function int config_value(int address, int cycle);
      int value;
      value = initial_config[address];
      foreach (writes[i]) begin
        if (writes[i].cycle + CONFIG_DELAY <= cycle) begin
          if (writes[i].address == CHIP_RESET)
            value = default_config(address);
          else if (writes[i].address == address)
            value = writes[i].data;
        end
      end
      return value;
    endfunction

    // Reset intervals of a domain: bit 1 read, bit 2 core
    function void reset_intervals(int control_bit, ref int from [$], ref int to [$]);
      int held;
      int since;
      from.delete();
      to.delete();
      held = 0;
      foreach (writes[i]) begin
        if (writes[i].address == CHIP_RESET) begin
          if (held) begin
            from.push_back(since);
            to.push_back(writes[i].cycle);
            held = 0;
          end
          from.push_back(writes[i].cycle);
          to.push_back(writes[i].cycle + writes[i].data);
        end else if (writes[i].address == CONTROL) begin
          if (writes[i].data[control_bit] && !held) begin
            held = 1;
            since = writes[i].cycle;
          end else if (!writes[i].data[control_bit] && held) begin
            from.push_back(since);
            to.push_back(writes[i].cycle);
            held = 0;
          end
        end
      end
      if (held) begin
        from.push_back(since);
        to.push_back(1 << 30);
      end
    endfunction

    function bit in_intervals(int cycle, ref int from [$], ref int to [$], input int early, input int late);
      foreach (from[i])
        if (cycle >= from[i] - early && cycle <= to[i] + late)
          return 1;
      return 0;
    endfunction

    // Distance of the 96 bits that VFO2 fills after the AM ending at the given bit
    function int vfo2_distance(int am_last);
      int count;
      count = 0;
      for (int b = am_last + 73; b <= am_last + 168; b++)
        if (bit_at(b) != ((b - am_last) % 3 == 1))
          count++;
      return count;
    endfunction

    // Receive one sector from its first bit
    function void receive_sector(sector_record s, int window_bits);
      int reference;
      int reference_offset;
      int wide;
      int expected;
      int failures;
      int earliest;
      bit any_found;
      int shift;
      int base_last;
      bit shift_taken;
      int searched;
      int candidate;
      byte_t decoded [];

      reference = s.first_bit;
      reference_offset = 0;
      wide = s.coasted ? window_bits : 12;
      s.good_copies = 0;
      s.id_valid = 0;
      for (int i = 0; i < 4; i++)
        s.id[i] = 0;

      // address marks and ID copies
      // A window that closes without a find hands on to the next one from its following bit.
      earliest = -(1 << 30);
      any_found = 0;
      shift = 0;
      base_last = 0;
      shift_taken = 0;
      searched = 3;
      for (int c = 0; c < 3; c++) begin
        expected = reference + 168 + 96 * c - reference_offset;
        s.am_found[c] = 0;
        s.copy_good[c] = 0;
        // A taken shift ends the AM search at its judgement, so the later windows never open.
        if (c >= searched) begin
          s.sync_from[c] = base_last + 168;
          s.sync_to[c] = base_last + 168;
          continue;
        end
        for (int p = expected - wide; p <= expected + wide; p++) begin
          if (p + 23 < earliest)
            continue;
          if (distance24(p, AM_PATTERN) <= 1 && lock_over(p, p + 23)) begin
            s.am_found[c] = 1;
            s.am_position[c] = p;
            break;
          end
        end
        s.sync_from[c] = expected - wide + 23;
        s.sync_to[c] = (s.am_found[c] ? s.am_position[c] : expected + wide) + 23;
        earliest = s.sync_to[c] + 1;

        // judge the open shift when the window inside its VFO2 has closed
        if (shift > 0 && c == 3 - shift) begin
          if (s.am_found[c]) begin
            shift--;
          end else if (vfo2_distance(base_last) <= 3) begin
            shift_taken = 1;
            searched = c + 1;
          end else begin
            shift--;
          end
        end

        // open the largest shift that the first find allows
        if (s.am_found[c] && !any_found)
          while (shift + 1 <= 2 - c && s.am_position[c] - expected + wide >= 96 * (shift + 1))
            shift++;

        // count the open shift's VFO2 from this copy's AM
        if (shift > 0 && !shift_taken && c == 2 - shift)
          base_last = (s.am_found[c] ? s.am_position[c] : expected) + 23;

        if (s.am_found[c]) begin
          byte_t id4 [4];
          logic [15:0] crc;
          any_found = 1;
          reference = s.am_position[c];
          reference_offset = 168 + 96 * c;
          wide = 12;
          rll_decode_at(s.am_position[c] + 24, 6, decoded);
          for (int i = 0; i < 4; i++)
            id4[i] = decoded[i];
          crc = coding::crc16(id4);
          if (crc == {decoded[4], decoded[5]}) begin
            s.copy_good[c] = 1;
            if (!s.id_valid)
              for (int i = 0; i < 4; i++)
                s.id[i] = decoded[i];
            s.id_valid = 1;
            s.good_copies++;
          end
        end
      end

      // data sync, 216 bits past the last AM slot, or past the real AM3 that a taken shift names
      if (shift_taken)
        candidate = base_last + 216 - 47;
      else
        candidate = reference + 552 - reference_offset;
      s.ds_missing = 1;
      for (int p = candidate - wide; p <= candidate + wide; p++) begin
        if (distance48(p, DS_PATTERN) <= 3 && lock_over(p, p + 47)) begin
          s.ds_missing = 0;
          s.ds_position = p;
          break;
        end
      end
      s.ds_from.delete();
      s.ds_to.delete();
      s.ds_from.push_back(candidate - wide + 47);
      s.ds_to.push_back((s.ds_missing ? candidate + wide : s.ds_position) + 47);
      s.start_word_cycle = (candidate + wide + 48) / 6;
      if (s.ds_missing) begin
        s.end_cycle = (candidate + wide + 47) / 6;
        s.blocks = 0;
        return;
      end

      // blocks and resyncs
      s.block_start[0] = s.ds_position + 48;
      failures = 0;
      for (int k = 0; k < BLOCKS; k++) begin
        int region;
        if (k > 0) begin
          bit found;
          expected = s.block_start[k - 1] + 240;
          found = 0;
          for (int offset = -3; offset <= 3; offset++) begin
            if (distance24(expected + offset, RS_PATTERN) <= 1 && lock_over(expected + offset, expected + offset + 23)) begin
              s.block_start[k] = expected + offset + 24;
              found = 1;
              break;
            end
          end
          if (!found) begin
            s.block_start[k] = expected + 24;
            s.block_erased[k] = 1;
            failures++;
          end else begin
            failures = 0;
          end
          region = s.block_start[k] - 24;
        end else begin
          region = s.block_start[0];
        end
        if (!clean_over(region, s.block_start[k] + 239))
          s.block_erased[k] = 1;
        if (!s.block_erased[k]) begin
          rll_decode_at(s.block_start[k], BLOCK_BYTES, decoded);
          for (int i = 0; i < BLOCK_BYTES; i++)
            s.bytes[k * CODEWORDS + i] = decoded[i];
        end
        for (int j = 0; j < 5; j++)
          s.word_cycle[k * 5 + j] = (s.block_start[k] + 48 * j + 50) / 6;
        s.blocks = k + 1;
        if (failures == 17) begin
          s.cut_short = 1;
          s.end_cycle = (expected + 3 + 23) / 6;
          return;
        end
      end
      s.last_bit_cycle = (s.block_start[119] + 239) / 6;
      s.end_cycle = s.last_bit_cycle;
    endfunction

    // Read path over the whole stream
    function void model_read_path();
      int read_from [$];
      int read_to [$];
      int state;
      int confirm_cycle;
      bit confirm_found;
      int miss;
      int last_mark_cycle;
      int last_first_bit;
      int period;
      int last_coasted;
      logic [47:0] history;
      sector_record current;
      int total;

      sectors.delete();
      pulse_from.delete();
      pulse_to.delete();
      model_errors = 0;
      model_messages.delete();
      reset_intervals(1, read_from, read_to);
      total = stream_cycles + LATENCY + 8;
      exp_gate = new[total];
      exp_acq = new[total];
      exp_sector = new[total];
      status_track = new[stream_cycles];
      status_miss = new[stream_cycles];
      status_coasted = new[stream_cycles];
      for (int i = 0; i < total; i++) begin
        exp_gate[i] = LOW;
        exp_acq[i] = LOW;
        exp_sector[i] = LOW;
      end

      state = SEARCH;
      confirm_cycle = 0;
      confirm_found = 0;
      miss = 0;
      last_coasted = 0;
      history = 0;
      current = null;
      period = 5400;
      for (int c = 0; c < stream_cycles; c++) begin
        int threshold;
        int window;
        int best_distance;
        int best_end;
        bit in_reset;
        bit enabled;

        threshold = config_value(MARK_THRESHOLD, c) & 'h3f;
        window = config_value(FLYWHEEL, c) & 'hf;
        enabled = config_value(CONTROL, c) & 1;
        in_reset = in_intervals(c, read_from, read_to, 0, 2);

        // mark search over the six positions of the cycle
        best_distance = 99;
        best_end = -1;
        for (int j = 0; j < 6; j++) begin
          int d;
          history = {history[46:0], stream_bits[6 * c + j]};
          d = $countones(history ^ SM_PATTERN);
          if (6 * c + j >= 47 && d <= threshold && d < best_distance) begin
            best_distance = d;
            best_end = 6 * c + j;
          end
        end

        if (in_reset) begin
          if (open_at(current, c)) begin
            if (c >= current.end_cycle - 1)
              model_error($sformatf("read reset at cycle %0d meets the end of sector %0d", c, current.number));
            current.aborted = 1;
            current.abort_cycle = c;
          end
          current = null;
          state = SEARCH;
          miss = 0;
          last_coasted = 0;
        end else if (!enabled) begin
          state = SEARCH;
        end else if (state != TRACK) begin
          // A found mark starts a sector. Its first found AM moves the flywheel to TRACK, and the
          // third AM's window, closing with none found, returns it to SEARCH.
          if (best_end >= 0) begin
            note_sync_windows(current, c);
            current = start_sector(current, best_end - 47, c, 0, window, c);
            state = CONFIRM;
            confirm_found = 0;
            confirm_cycle = current.sync_to[2] / 6 + CONFIRM_DELAY;
            for (int a = 2; a >= 0; a--)
              if (current.am_found[a]) begin
                confirm_found = 1;
                confirm_cycle = current.sync_to[a] / 6 + CONFIRM_DELAY;
              end
            miss = 0;
            last_coasted = 0;
            last_mark_cycle = c;
            last_first_bit = best_end - 47;
            period = config_value(SECTOR_PERIOD, c);
          end else if (state == CONFIRM && c >= confirm_cycle) begin
            state = confirm_found ? TRACK : SEARCH;
          end
        end else begin
          int predicted;
          predicted = last_mark_cycle + period;
          if (best_end >= 0 && c >= predicted - window && c <= predicted + window) begin
            note_sync_windows(current, c);
            current = start_sector(current, best_end - 47, c, 0, window, c);
            miss = 0;
            last_coasted = 0;
            last_mark_cycle = c;
            last_first_bit = best_end - 47;
            period = config_value(SECTOR_PERIOD, c);
          end else begin
            // The coasted sector starts internally at the prediction, or once the sector before has closed,
            // so only a sector still open when the window closes is cut, and there.
            if (c == predicted + window) begin
              if (miss + 1 > ((config_value(FLYWHEEL, c) >> 4) & 'hf)) begin
                state = SEARCH;
              end else begin
                miss++;
                last_coasted = 1;
                last_first_bit = 6 * (last_first_bit / 6 + period) + 3;
                current = start_sector(current, last_first_bit, predicted, 1, window, c);
                last_mark_cycle = predicted;
                period = config_value(SECTOR_PERIOD, c);
              end
            end
          end
        end
        status_track[c] = (state == TRACK);
        status_miss[c] = miss;
        status_coasted[c] = last_coasted;
      end

      // expected pad values of every sector
      foreach (sectors[i])
        expect_sector_outputs(sectors[i]);

      // outputs low while the read domain is in reset
      foreach (read_from[i]) begin
        for (int e = read_from[i] - 1; e <= read_from[i] + 1; e++)
          if (e >= 0 && e < total) begin
            exp_gate[e] = ANY;
            exp_acq[e] = ANY;
            exp_sector[e] = ANY;
          end
        for (int e = read_from[i] + 2; e <= read_to[i] + LATENCY && e < total; e++)
          if (e >= 0) begin
            exp_gate[e] = LOW;
            exp_acq[e] = LOW;
            exp_sector[e] = LOW;
          end
      end
    endfunction

    // While sync detection searches the DS of the open sector, the correlator does not look for SM.
    // The bench does not model the exact edges of these windows, so a mark near one is left in doubt.
    function void note_sync_windows(sector_record current, int cycle);
      if (!open_at(current, cycle))
        return;
      foreach (current.ds_from[w])
        if (cycle >= current.ds_from[w] / 6 - 2 && cycle <= current.ds_to[w] / 6 + 2)
          model_error($sformatf("mark at cycle %0d meets data sync window %0d of sector %0d (cycles %0d to %0d)",
                                cycle, w, current.number, current.ds_from[w] / 6, current.ds_to[w] / 6));
    endfunction

    // Test the handle on its own: the simulator evaluates a whole chain of conditions
    function bit open_at(sector_record current, int cycle);
      if (current == null)
        return 0;
      return !current.aborted && cycle <= current.end_cycle + 1;
    endfunction

    function bit exact_plan(sector_record s);
      if (s.plan == null)
        return 0;
      return s.plan.expect_exact && !s.aborted;
    endfunction

    function sector_record start_sector(sector_record current, int first_bit, int mark_cycle,
                                                  bit coasted, int window, int cycle);
      sector_record s;
      if (open_at(current, cycle)) begin
        current.aborted = 1;
        current.closed_by_start = 1;
        current.abort_cycle = cycle;
      end
      s = new();
      s.number = sectors.size();
      s.first_bit = first_bit;
      s.mark_cycle = mark_cycle;
      s.coasted = coasted;
      s.window = window;
      receive_sector(s, 6 * window + 12);
      foreach (plans[i])
        if (plans[i].first_bit >= first_bit - 6 * window - 12 && plans[i].first_bit <= first_bit + 6 * window + 12)
          s.plan = plans[i];
      sectors.push_back(s);
      return s;
    endfunction

    function void set_span(ref byte values [], input int from, input int to, input byte value);
      for (int e = from; e <= to; e++)
        if (e >= 0 && e < values.size())
          values[e] = value;
    endfunction

    function void expect_sector_outputs(sector_record s);
      int start;
      int stop;
      int vfo1_end;
      int vfo2_start;
      int vfo2_end;
      int spread;
      int nominal;
      int clip;

      start = s.mark_cycle + LATENCY;
      stop = s.aborted ? s.abort_cycle : s.end_cycle;
      vfo1_end = (s.first_bit + 167) / 6 + LATENCY;
      vfo2_start = (s.first_bit + 456) / 6 + LATENCY;
      vfo2_end = (s.first_bit + 551) / 6 + LATENCY;

      // gate through the sector, ending at the found or the nominal end of the data field
      nominal = (s.first_bit + 32255) / 6;
      set_span(exp_gate, start, stop + LATENCY - 1, HIGH);
      if (s.cut_short || s.ds_missing || s.aborted)
        set_span(exp_gate, stop + LATENCY - 3, stop + LATENCY + 3, ANY);
      else if (s.coasted)
        set_span(exp_gate, stop + LATENCY - s.window - 2, stop + LATENCY + s.window + 2, ANY);
      else
        set_span(exp_gate, ((nominal < stop) ? nominal : stop) + LATENCY, ((nominal > stop) ? nominal : stop) + LATENCY + 1, ANY);

      // acquisition through the VFO fields and while unlocked
      // A sector that a new mark drops early has no VFO2 of its own, so its spans end with it.
      clip = stop + LATENCY - 2;
      set_span(exp_acq, start, (vfo1_end - 1 < clip) ? vfo1_end - 1 : clip, HIGH);
      if (vfo1_end <= clip)
        set_span(exp_acq, vfo1_end, vfo1_end + 1, ANY);
      if (vfo2_start - 1 <= clip) begin
        set_span(exp_acq, vfo2_start + 1, (vfo2_end - 1 < clip) ? vfo2_end - 1 : clip, HIGH);
        set_span(exp_acq, vfo2_start - 1, vfo2_start, ANY);
        if (vfo2_end <= clip)
          set_span(exp_acq, vfo2_end, vfo2_end + 1, ANY);
      end
      // the delay from rd_lock to rd_acq is taken as 2 to 4 edges
      for (int c = s.mark_cycle + 1; c <= stop && c < stream_cycles; c++) begin
        if (!cycle_lock[c]) begin
          if (exp_acq[c + LATENCY] != ANY)
            exp_acq[c + LATENCY] = HIGH;
          if (c > 0 && cycle_lock[c - 1])
            set_span(exp_acq, c + LATENCY - 1, c + LATENCY + 1, ANY);
          if (c + 1 < stream_cycles && cycle_lock[c + 1])
            set_span(exp_acq, c + LATENCY, c + LATENCY + 1, ANY);
        end
      end
      set_span(exp_acq, stop + LATENCY - 1, stop + LATENCY + 3, ANY);

      // one pulse at the start
      if (!s.coasted) begin
        exp_sector[start] = HIGH;
      end else begin
        spread = s.window + 2;
        set_span(exp_sector, start - spread, start + spread + 2, ANY);
        set_span(exp_gate, start - spread, start + spread + 2, ANY);
        set_span(exp_acq, start - spread, start + spread + 2, ANY);
        set_span(exp_acq, vfo1_end - 2, vfo1_end + 2, ANY);
        set_span(exp_acq, vfo2_start - spread, vfo2_start + spread, ANY);
        set_span(exp_acq, vfo2_end - spread, vfo2_end + spread, ANY);
        pulse_from.push_back(start - spread);
        pulse_to.push_back(start + spread + 2);
      end
    endfunction

    // Expected buffer words of a sector that delivered the given number of words
    function void sector_contents(sector_record s, int words, ref byte_t contents [2400],
                                            ref bit erased [120]);
      for (int k = 0; k < BLOCKS; k++)
        erased[k] = 0;
      for (int w = 0; w < SECTOR_WORDS; w++) begin
        int k;
        bit is_erased;
        k = w / 5;
        is_erased = (w >= words) || (k >= s.blocks) || s.block_erased[k];
        if (is_erased)
          erased[k] = 1;
        for (int j = 0; j < 4; j++)
          contents[4 * w + j] = is_erased ? 8'h00 : s.bytes[4 * w + j];
      end
    endfunction

    // Decode a buffer and form the burst
    // A sector that the core closes at the next start word has no end word, so its id_valid, coasted
    // and data_sync_missing read as 0. One that the read path closes at a new start has its end word.
    function void burst_words(sector_record s, int words, bit filled_at_start, burst_expectation b, bit drop_valid);
      byte_t contents [2400];
      bit erased [120];
      int f;
      logic [15:0] trailer;
      bit cut;

      int corrected;
      int uncorrectable;

      sector_contents(s, words, contents, erased);
      f = 0;
      for (int k = 0; k < BLOCKS; k++)
        f += erased[k];
      corrected = 0;
      uncorrectable = 0;
      if (f > PARITY) begin
        uncorrectable = CODEWORDS;
      end else begin
        for (int cw = 0; cw < CODEWORDS; cw++) begin
          byte_t codeword [BLOCKS];
          bit ok;
          int degree;
          for (int k = 0; k < BLOCKS; k++)
            codeword[k] = contents[k * CODEWORDS + cw];
          coding::rs_decode(codeword, erased, ok, degree);
          if (ok) begin
            corrected += degree;
            for (int k = 0; k < BLOCKS; k++)
              contents[k * CODEWORDS + cw] = codeword[k];
          end else begin
            uncorrectable++;
          end
        end
      end

      b.words.push_back(s.id_valid ? {s.id[1], s.id[3]} : 16'h0000);
      for (int n = 1; n <= 1040; n++)
        b.words.push_back({contents[2 * n - 2], contents[2 * n - 1]});
      cut = s.cut_short || s.ds_missing || filled_at_start;
      trailer = 0;
      trailer[15] = s.id_valid && !drop_valid;
      trailer[14:13] = drop_valid ? 2'd0 : 2'(s.good_copies);
      trailer[12] = cut;
      trailer[11] = s.ds_missing && !drop_valid;
      trailer[10] = s.coasted && !drop_valid;
      trailer[9:5] = 5'(uncorrectable);
      trailer[4:0] = (f > 31) ? 5'd31 : 5'(f);
      b.words.push_back(trailer);
      b.corrected.push_back(corrected);
      b.uncorrectable.push_back(uncorrectable);
      b.candidates++;
    endfunction

    // Core: buffers, resets and the order of bursts
    function void model_core();
      int core_from [$];
      int core_to [$];
      int read_from [$];
      int read_to [$];
      real ratio;
      real burst_end_low [3];
      real burst_end_high [3];
      real previous_end_low;
      real previous_end_high;
      int turn;
      int open_index;

      bursts.delete();
      overrun_cycle.delete();
      drop_low_from.delete();
      drop_low_to.delete();
      drop_high_from.delete();
      drop_high_to.delete();
      reset_intervals(2, core_from, core_to);
      reset_intervals(1, read_from, read_to);
      ratio = 25.0 / core_period_ns;
      for (int b = 0; b < 3; b++) begin
        burst_end_low[b] = -1.0e9;
        burst_end_high[b] = -1.0e9;
      end
      previous_end_low = -1.0e9;
      previous_end_high = -1.0e9;
      turn = 0;
      open_index = -1;

      // words dropped at rd_fifo while only the core side is in reset
      // The write side is held three rd_clk edges after the core reset asserts, and the words it takes
      // before that are lost with the FIFO uncounted.
      foreach (core_from[i]) begin
        if (!in_intervals(core_from[i], read_from, read_to, 0, 0)) begin
          drop_low_from.push_back(core_from[i] + 7);
          drop_low_to.push_back(core_to[i]);
          drop_high_from.push_back(core_from[i]);
          drop_high_to.push_back(core_to[i] + 8);
        end
      end

      foreach (sectors[i]) begin
        sector_record s;
        int words_low;
        int words_high;
        int close;
        bit filled;
        real fill_low;
        real fill_high;
        real ready_low;
        real ready_high;
        real start_low;
        real start_high;
        real end_low;
        real end_high;
        burst_expectation b;
        int lost_at;
        bit truncated;
        int erased_low;
        int decode_low;
        int decode_high;

        s = sectors[i];

        // start word while the core or its side of rd_fifo is in reset
        if (in_intervals(s.start_word_cycle, core_from, core_to, 3, 6)) begin
          if (in_intervals(s.start_word_cycle, core_from, core_to, -4, -2))
            continue;
          model_error($sformatf("core reset meets the start word of sector %0d", s.number));
          continue;
        end
        if (s.aborted && s.abort_cycle < s.start_word_cycle + 2)
          continue;

        // free buffer in turn
        if (burst_end_high[turn] < s.start_word_cycle) begin
          // free
        end else if (burst_end_low[turn] > s.start_word_cycle) begin
          overrun_cycle.push_back(s.start_word_cycle);
          continue;
        end else begin
          model_error($sformatf("buffer state unclear at the start of sector %0d", s.number));
          continue;
        end

        // how the sector closes
        filled = 0;
        if (s.aborted) begin
          close = -1;
          for (int j = i + 1; j < sectors.size(); j++) begin
            if (!(sectors[j].aborted && sectors[j].abort_cycle < sectors[j].start_word_cycle + 2)) begin
              close = sectors[j].start_word_cycle;
              break;
            end
          end
          if (s.closed_by_start)
            close = s.abort_cycle + 3;
          if (close < 0)
            continue;
          filled = 1;
          words_high = s.words_before(s.abort_cycle);
          words_low = s.words_before(s.abort_cycle - 100);
        end else begin
          close = s.end_cycle + 3;
          words_high = s.blocks * 5;
          words_low = words_high;
        end

        // rough timing of the burst, in rd_clk cycles
        erased_low = 0;
        for (int k = 0; k < BLOCKS; k++)
          if (k >= s.blocks || s.block_erased[k] || 5 * k + 4 >= words_high)
            erased_low++;
        if (erased_low > PARITY) begin
          decode_low = 0;
          decode_high = skip_cycles_max;
        end else begin
          decode_low = 600;
          decode_high = decode_cycles_max;
        end
        fill_low = real'(SECTOR_WORDS - words_high) / ratio;
        fill_high = real'((SECTOR_WORDS - words_low) * fill_cycles_per_word + front_cycles_max) / ratio;
        ready_low = close + fill_low + real'(decode_low) / ratio;
        ready_high = close + fill_high + real'(decode_high + 20) / ratio;
        start_low = (ready_low > previous_end_low + 16.0 / ratio) ? ready_low : previous_end_low + 16.0 / ratio;
        start_high = (ready_high > previous_end_high + 40.0 / ratio) ? ready_high : previous_end_high + 40.0 / ratio;
        end_low = start_low + 2084.0 / ratio;
        end_high = start_high + 2090.0 / ratio;

        // a core reset before the burst ends
        lost_at = -1;
        truncated = 0;
        foreach (core_from[r]) begin
          if (core_from[r] > s.start_word_cycle && real'(core_from[r]) < end_high && lost_at < 0) begin
            lost_at = core_from[r];
            if (real'(core_from[r]) > start_high + 2.0 && real'(core_from[r]) < end_low - 2.0)
              truncated = 1;
            else if (real'(core_from[r]) >= start_low - 2.0)
              model_error($sformatf("core reset at %0d meets the burst of sector %0d (%0.0f to %0.0f)",
                                    core_from[r], s.number, start_low, end_high));
          end
        end

        // the buffer is taken
        burst_end_low[turn] = end_low;
        burst_end_high[turn] = end_high;
        turn = (turn + 1) % 3;
        if (lost_at >= 0) begin
          for (int bb = 0; bb < 3; bb++) begin
            burst_end_low[bb] = -1.0e9;
            burst_end_high[bb] = -1.0e9;
          end
          turn = 0;
          previous_end_low = -1.0e9;
          previous_end_high = -1.0e9;
          if (!truncated)
            continue;
        end else begin
          previous_end_low = end_low;
          previous_end_high = end_high;
        end

        b = new();
        b.sector = s;
        b.truncatable = truncated;
        b.last_bit_cycle = (s.aborted || s.cut_short || s.ds_missing) ? -1 : s.last_bit_cycle;
        b.number = s.number;
        for (int w = words_low; w <= words_high; w++)
          burst_words(s, w, filled, b, filled && !s.closed_by_start);
        bursts.push_back(b);

        // the bench knows the data it wrote
        if (exact_plan(s)) begin
          for (int n = 1; n <= 1040; n++) begin
            if (b.words[n] != {s.plan.bytes[2 * n - 2], s.plan.bytes[2 * n - 1]}) begin
              model_error($sformatf("sector %0d: expected word %0d differs from the data written", s.number, n));
              break;
            end
          end
        end
      end
    endfunction

    // Read-domain register as the model sees it at a snapshot cycle
    function void read_register(int address, int cycle, output int low, output int high);
      int read_from [$];
      int read_to [$];
      int since;
      int count;
      int value;

      reset_intervals(1, read_from, read_to);
      since = -1000000;
      foreach (read_from[i])
        if (read_to[i] < cycle)
          since = read_to[i];
      low = 0;
      high = 0;
      case (address)
        'h10: begin
          value = status_track[cycle] | (status_coasted[cycle] << 1) | (cycle_lock[cycle] << 2) | (status_miss[cycle] << 4);
          low = value;
          high = value;
        end
        'h11, 'h12: begin
          count = 0;
          foreach (sectors[i])
            if (sectors[i].mark_cycle > since && sectors[i].mark_cycle + 2 < cycle)
              if (address == 'h11 || sectors[i].coasted)
                count++;
          low = count & 'hffff;
          high = low;
        end
        'h13, 'h14: begin
          value = 0;
          foreach (sectors[i])
            if (sectors[i].mark_cycle > since && sectors[i].start_word_cycle + 2 < cycle)
              value = (address == 'h13) ? {sectors[i].id[0], sectors[i].id[1]} : {sectors[i].id[2], sectors[i].id[3]};
          low = value;
          high = value;
        end
        'h15: begin
          foreach (drop_low_from[i]) begin
            if (drop_high_to[i] < cycle && drop_high_from[i] > since) begin
              low += words_offered(drop_low_from[i], drop_low_to[i]);
              high += words_offered(drop_high_from[i], drop_high_to[i]);
            end
          end
        end
        default: ;
      endcase
    endfunction

    function int words_offered(int from, int to);
      int count;
      count = 0;
      foreach (sectors[i]) begin
        sector_record s;
        s = sectors[i];
        if (s.start_word_cycle >= from && s.start_word_cycle <= to)
          count++;
        for (int w = 0; w < s.blocks * 5; w++)
          if (s.word_cycle[w] >= from && s.word_cycle[w] <= to && !(s.aborted && s.word_cycle[w] >= s.abort_cycle))
            count++;
        if (!s.aborted && s.end_cycle + 2 >= from && s.end_cycle + 2 <= to)
          count++;
      end
      return count;
    endfunction

  endclass

  // ---------------------------------------------------------------------
  // Macro pins, followed by one bound monitor at each of the nine macros

  bit pin_watch = 0;
  int pin_monitors = 0;
  longint pin_cycles = 0;
  int pin_receive_writes = 0;
  int pin_corrections = 0;
  int pin_reads = 0;
  int pin_errors = 0;
  int fill_next [3] = '{0, 0, 0};

  // Forget the buffers' fill at a core reset, since every buffer becomes free
  function automatic void pin_restart();
    for (int b = 0; b < 3; b++)
      fill_next[b] = 0;
  endfunction

  function automatic void pin_error(int buffer, int macro, string text);
    pin_errors++;
    if (pin_errors <= 20)
      $display("CHECK FAILED at %0.3f ns: macro %0d of buffer %0d: %s", $realtime, macro, buffer, text);
    else if (pin_errors == 21)
      $display("CHECK FAILED: further macro pin failures not printed");
  endfunction

  // Judge one rising A_CLK. fill_next is the next word that the receive writer must write, and
  // SECTOR_WORDS once the buffer holds a whole sector.
  function automatic void pin_cycle(int buffer, int macro, logic enable, logic write, logic read,
                                    logic [7:0] address, logic [31:0] mask);
    int word;
    pin_cycles++;
    if (read == write)
      pin_error(buffer, macro, $sformatf("A_REN %0d with A_WEN %0d", read, write));
    if (!enable)
      return;
    if (!write && !read)
      pin_error(buffer, macro, "A_MEN high in a cycle that neither reads nor writes");
    if (macro == 2 && address >= 88)
      pin_error(buffer, macro, $sformatf("enabled at address %0d", address));
    word = 256 * macro + address;

    // receive writes in word order, corrections in one lane of a whole sector
    if (write) begin
      if (mask == 32'hffffffff) begin
        pin_receive_writes++;
        if (fill_next[buffer] == SECTOR_WORDS && word == 0)
          fill_next[buffer] = 0;
        if (word != fill_next[buffer])
          pin_error(buffer, macro, $sformatf("receive write of word %0d where word %0d is next", word, fill_next[buffer]));
        fill_next[buffer] = (word + 1 < SECTOR_WORDS) ? word + 1 : SECTOR_WORDS;
      end else if (mask == 32'h000000ff || mask == 32'h0000ff00 || mask == 32'h00ff0000 || mask == 32'hff000000) begin
        pin_corrections++;
        if (fill_next[buffer] != SECTOR_WORDS)
          pin_error(buffer, macro, $sformatf("correction of word %0d while word %0d of the sector is still to come", word, fill_next[buffer]));
      end else begin
        pin_error(buffer, macro, $sformatf("write of word %0d with byte mask %h", word, mask));
      end
    end else begin
      pin_reads++;
      if (fill_next[buffer] != SECTOR_WORDS)
        pin_error(buffer, macro, $sformatf("read of word %0d while the buffer holds no whole sector (word %0d next)", word, fill_next[buffer]));
    end
  endfunction

  // ---------------------------------------------------------------------
  // rd_fifo reset crossings, followed by one bound monitor that only tb/run.sh builds

  bit fifo_watch = 0;
  int fifo_monitors = 0;
  int fifo_errors = 0;
  int fifo_read_resets = 0;
  int fifo_read_resets_valid = 0;
  int fifo_core_resets = 0;
  int fifo_core_resets_open = 0;
  int fifo_kind_errors [3] = '{0, 0, 0};

  // Print the first failures of each kind: fifo_valid, the other read-side registers, the write side
  function automatic void fifo_error(int kind, string text);
    fifo_errors++;
    fifo_kind_errors[kind]++;
    if (fifo_kind_errors[kind] <= 8)
      $display("CHECK FAILED at %0.3f ns: rd_fifo: %s", $realtime, text);
    else if (fifo_kind_errors[kind] == 9)
      $display("CHECK FAILED: further rd_fifo failures of this kind not printed");
  endfunction

endpackage
