// Core buffer, correction and output bench
`timescale 1ns / 1ps
module tb_core;

  localparam real CORE_PERIOD = 7.299;
  localparam real READ_PERIOD = 25.0;
  localparam int  BURST_WORDS = 1042;
  localparam int  GAP_MIN = 16;

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_ERASED = 2'b01;
  localparam logic [1:0] KIND_START = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;

  // Sector as sent and as it should leave
  class Sector;
    int          number;
    logic [31:0] id_word;
    logic [5:0]  status;
    bit          ends;
    int          words;
    logic [7:0]  original [2400];
    logic [7:0]  received [2400];
    bit          erased_sent [120];
    bit          uncorrectable [20];
    int          solver_cycles;
    int          end_cycle;
    int          latency;
    int          group_interval_max;
    int          received_words;
    bit          closed_at_start;
    logic [7:0]  buffer [2400];
    bit          erased_block [120];
    int          erasures;
    logic [7:0]  final_bytes [2400];
    int          bad_codewords;
    int          corrected;
    logic [15:0] trailer;

    function new(int number_in);
      number = number_in;
      id_word = {8'h12, number_in[7:0] ^ 8'h5a, 8'h03, number_in[7:0]};
      status = 6'b000111;
      ends = 1'b1;
      words = 600;
      solver_cycles = 52;
      for (int i = 0; i < 2400; i++) begin
        original[i] = 8'($urandom());
        received[i] = original[i];
      end
    endfunction

    // Erase block k: sent as zero words of kind erased
    function void erase_block(int k);
      erased_sent[k] = 1'b1;
      for (int i = 20 * k; i < 20 * k + 20; i++) begin
        received[i] = 8'd0;
      end
    endfunction

    // Corrupt byte of codeword c in block k
    function void add_error(int c, int k);
      logic [7:0] value;
      value = 8'($urandom_range(1, 255));
      received[20 * k + c] = original[20 * k + c] ^ value;
    endfunction

    // Buffer after receive and fill, then what decoding must leave
    function void close(int received_words_in, bit closed_in);
      received_words = received_words_in;
      closed_at_start = closed_in;
      erasures = 0;
      for (int k = 0; k < 120; k++) begin
        erased_block[k] = 1'b0;
      end
      for (int w = 0; w < 600; w++) begin
        for (int j = 0; j < 4; j++) begin
          buffer[4 * w + j] = (w < received_words) ? received[4 * w + j] : 8'd0;
        end
        if (w >= received_words || erased_sent[w / 5]) begin
          erased_block[w / 5] = 1'b1;
        end
      end
      for (int k = 0; k < 120; k++) begin
        erasures += erased_block[k] ? 1 : 0;
      end
      bad_codewords = 0;
      corrected = 0;
      for (int i = 0; i < 2400; i++) begin
        final_bytes[i] = buffer[i];
      end
      if (erasures > 16) begin
        bad_codewords = 20;
      end else begin
        for (int c = 0; c < 20; c++) begin
          if (uncorrectable[c]) begin
            bad_codewords++;
          end else begin
            for (int k = 0; k < 120; k++) begin
              if (erased_block[k] || buffer[20 * k + c] != original[20 * k + c]) begin
                final_bytes[20 * k + c] = original[20 * k + c];
                corrected++;
              end
            end
          end
        end
      end
      trailer[15] = ends ? status[0] : 1'b0;
      trailer[14:13] = ends ? status[2:1] : 2'd0;
      trailer[12] = closed_at_start | (ends & (status[5] | status[4]));
      trailer[11] = ends & status[4];
      trailer[10] = ends & status[3];
      trailer[9:5] = 5'(bad_codewords);
      trailer[4:0] = (erasures > 31) ? 5'd31 : 5'(erasures);
    endfunction

    function logic [15:0] burst_word(int n);
      if (n == 0) begin
        return {id_word[23:16], id_word[7:0]};
      end else if (n == 1041) begin
        return trailer;
      end else begin
        return {final_bytes[2 * n - 2], final_bytes[2 * n - 1]};
      end
    endfunction
  endclass

  // Clocks and domain resets
  logic core_clk = 1'b0;
  logic wr_clk = 1'b0;
  logic chip_reset_n = 1'b0;
  logic core_soft_reset = 1'b0;
  logic read_soft_reset = 1'b0;
  logic core_rst_n;
  logic wr_rst_n;

  initial begin
    #1.7;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  always #(READ_PERIOD / 2.0) wr_clk = ~wr_clk;

  reset_synchronizer u_core_reset (
    .clk         (core_clk),
    .async_rst_n (chip_reset_n & ~core_soft_reset),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  reset_synchronizer u_read_reset (
    .clk         (wr_clk),
    .async_rst_n (chip_reset_n & ~read_soft_reset),
    .test_mode   (1'b0),
    .rst_n       (wr_rst_n)
  );

  // Core units, wired as in scarba_core
  logic         fifo_write = 1'b0;
  logic [1:0]   write_kind = 2'd0;
  logic [31:0]  write_data = 32'd0;
  logic [15:0]  count_dropped;
  logic         fifo_valid;
  logic [1:0]   fifo_kind;
  logic [31:0]  fifo_data;
  logic         fifo_pop;
  logic         receive_start;
  logic         receive_end;
  logic         receive_cut;
  logic         receive_overrun;
  logic [1:0]   start_buffer;
  logic [1:0]   close_buffer;
  logic         decode_start;
  logic [1:0]   decode_buffer;
  logic         word_valid;
  logic [2:0]   word_group;
  logic [6:0]   word_block;
  logic [31:0]  word_data;
  logic         group_accept;
  logic         sector_begin;
  logic [119:0] erasure_map;
  logic [6:0]   erasure_count;
  logic         group_start;
  logic         corr_valid;
  logic [2:0]   corr_group;
  logic [1:0]   corr_lane;
  logic [6:0]   corr_block;
  logic [7:0]   corr_value;
  logic         cw_done;
  logic         cw_uncorrectable;
  logic [4:0]   cw_root_count;
  logic         rs_idle;
  logic         list_ready;
  logic         correct_busy;
  logic         correct_request;
  logic         correct_write;
  logic [9:0]   correct_word;
  logic [1:0]   correct_lane;
  logic [7:0]   correct_byte;
  logic [31:0]  correct_read_data;
  logic         stream_ready;
  logic [1:0]   stream_buffer;
  logic         stream_start;
  logic         stream_done;
  logic         stream_read;
  logic [9:0]   stream_word;
  logic [31:0]  stream_read_data;
  logic [15:0]  stream_header;
  logic [15:0]  stream_trailer;
  logic [15:0]  sectors_streamed;
  logic [15:0]  sectors_bad;
  logic [15:0]  corrected_bytes;
  logic [15:0]  last_trailer;
  logic [15:0]  group_cycles_max;
  logic [15:0]  overruns;
  logic         irq_clear;
  logic [2:0]   irq_clear_mask = 3'b000;
  logic [2:0]   irq_pending;
  logic         ob_clk;
  logic [15:0]  ob_data;

  rd_fifo u_rd_fifo (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .fifo_write    (fifo_write),
    .write_kind    (write_kind),
    .write_data    (write_data),
    .count_dropped (count_dropped),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_kind     (fifo_kind),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .test_mode     (1'b0),
    .test_enable   (1'b0)
  );

  buffer_ctl u_buffer_ctl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (1'b0),
    .fifo_valid        (fifo_valid),
    .fifo_kind         (fifo_kind),
    .fifo_data         (fifo_data),
    .fifo_pop          (fifo_pop),
    .receive_start     (receive_start),
    .receive_end       (receive_end),
    .receive_cut       (receive_cut),
    .receive_overrun   (receive_overrun),
    .start_buffer      (start_buffer),
    .close_buffer      (close_buffer),
    .decode_start      (decode_start),
    .decode_buffer     (decode_buffer),
    .word_valid        (word_valid),
    .word_group        (word_group),
    .word_block        (word_block),
    .word_data         (word_data),
    .group_accept      (group_accept),
    .sector_begin      (sector_begin),
    .erasure_map       (erasure_map),
    .erasure_count     (erasure_count),
    .cw_done           (cw_done),
    .rs_idle           (rs_idle),
    .correct_request   (correct_request),
    .correct_write     (correct_write),
    .correct_word      (correct_word),
    .correct_lane      (correct_lane),
    .correct_byte      (correct_byte),
    .correct_busy      (correct_busy),
    .correct_read_data (correct_read_data),
    .stream_ready      (stream_ready),
    .stream_buffer     (stream_buffer),
    .stream_start      (stream_start),
    .stream_done       (stream_done),
    .stream_read       (stream_read),
    .stream_word       (stream_word),
    .stream_read_data  (stream_read_data)
  );

  corrector u_corrector (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (1'b0),
    .corr_valid        (corr_valid),
    .corr_group        (corr_group),
    .corr_lane         (corr_lane),
    .corr_block        (corr_block),
    .corr_value        (corr_value),
    .cw_done           (cw_done),
    .cw_uncorrectable  (cw_uncorrectable),
    .list_ready        (list_ready),
    .erasure_map       (erasure_map),
    .correct_busy      (correct_busy),
    .correct_request   (correct_request),
    .correct_write     (correct_write),
    .correct_word      (correct_word),
    .correct_lane      (correct_lane),
    .correct_byte      (correct_byte),
    .correct_read_data (correct_read_data)
  );

  sector_status u_sector_status (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .receive_start    (receive_start),
    .receive_end      (receive_end),
    .receive_cut      (receive_cut),
    .receive_overrun  (receive_overrun),
    .start_buffer     (start_buffer),
    .close_buffer     (close_buffer),
    .fifo_data        (fifo_data),
    .decode_start     (decode_start),
    .decode_buffer    (decode_buffer),
    .erasure_count    (erasure_count),
    .sector_begin     (sector_begin),
    .stream_buffer    (stream_buffer),
    .group_start      (group_start),
    .cw_done          (cw_done),
    .cw_uncorrectable (cw_uncorrectable),
    .cw_root_count    (cw_root_count),
    .stream_done      (stream_done),
    .stream_header    (stream_header),
    .stream_trailer   (stream_trailer),
    .sectors_streamed (sectors_streamed),
    .sectors_bad      (sectors_bad),
    .corrected_bytes  (corrected_bytes),
    .last_trailer     (last_trailer),
    .group_cycles_max (group_cycles_max),
    .overruns         (overruns),
    .irq_clear        (irq_clear),
    .irq_clear_mask   (irq_clear_mask),
    .irq_pending      (irq_pending)
  );

  ob_streamer u_ob_streamer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (1'b0),
    .test_enable      (1'b0),
    .stream_ready     (stream_ready),
    .stream_start     (stream_start),
    .stream_done      (stream_done),
    .stream_read      (stream_read),
    .stream_word      (stream_word),
    .stream_read_data (stream_read_data),
    .stream_header    (stream_header),
    .stream_trailer   (stream_trailer),
    .ob_clk           (ob_clk),
    .ob_data          (ob_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Sectors in flight: sent, taken by the core, waiting for the decoder, waiting for a burst
  Sector sent_queue [$];
  Sector decode_queue [$];
  Sector burst_queue [$];
  Sector open_sector;
  int    open_words;
  int    overruns_expected = 0;
  int    streamed_expected = 0;
  int    bad_expected = 0;
  int    corrected_expected = 0;

  // Follow the receive writer
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if ((receive_end || receive_cut) && open_sector != null) begin
        open_sector.close(open_words, receive_cut);
        if (open_sector.erasures <= 16) begin
          decode_queue.push_back(open_sector);
        end
        burst_queue.push_back(open_sector);
        open_sector = null;
      end
      if (receive_start || receive_overrun) begin
        if (sent_queue.size() == 0) begin
          fail("start word with no sector sent");
        end else if (receive_start) begin
          open_sector = sent_queue.pop_front();
          open_words = 0;
        end else begin
          void'(sent_queue.pop_front());
          overruns_expected++;
          $display("core: sector start dropped for want of a free buffer");
        end
      end
      if (fifo_valid && !fifo_kind[1] && open_sector != null && u_buffer_ctl.u_receive_writer.open) begin
        open_words = (open_words < 600) ? open_words + 1 : open_words;
      end
    end
  end

  // Read path driver
  int pace = 1;
  int bus_cycle = 0;
  int end_stamp;

  task automatic send(input logic [1:0] kind, input logic [31:0] data);
    @(posedge wr_clk);
    #2;
    end_stamp = bus_cycle;
    fifo_write = 1'b1;
    write_kind = kind;
    write_data = data;
    @(posedge wr_clk);
    #2;
    fifo_write = 1'b0;
    repeat (pace - 1) @(posedge wr_clk);
  endtask

  task automatic send_sector(Sector s, input bit with_start = 1'b1);
    if (with_start) begin
      sent_queue.push_back(s);
      send(KIND_START, s.id_word);
    end
    for (int w = 0; w < s.words; w++) begin
      if (s.erased_sent[w / 5]) begin
        send(KIND_ERASED, 32'd0);
      end else begin
        send(KIND_DATA, {s.received[4 * w + 3], s.received[4 * w + 2], s.received[4 * w + 1], s.received[4 * w]});
      end
    end
    if (s.ends) begin
      send(KIND_END, {26'd0, s.status});
      s.end_cycle = end_stamp;
    end
  endtask

  // Corrector port cycles of the sector being decoded, counted and expected
  int    port_cycles [20];
  int    port_expected [20];
  int    port_erased_writes = 0;
  int    port_cycles_max = 0;
  bit    port_check_pending = 1'b0;
  Sector port_sector;

  // Reed-Solomon stand-in: syndrome with one accumulator and one bank, a solver, a search
  typedef enum int {ACC_EMPTY, ACC_BUSY, ACC_FULL} accumulator_t;
  accumulator_t accumulator = ACC_EMPTY;
  int           accumulator_group;
  int           expect_group;
  int           expect_block;
  bit           bank_valid = 1'b0;
  int           bank_group;
  Sector        decoding;
  bit           solver_busy = 1'b0;
  int           solver_group;
  int           solver_lane;
  int           solver_count;
  bit           solution_valid = 1'b0;
  int           solution_group;
  int           solution_lane;
  bit           search_active = 1'b0;
  int           search_group;
  int           search_lane;
  int           search_time;
  int           search_last;
  int           candidate_block [$];
  logic [7:0]   candidate_value [$];
  bit           search_fail;
  int           search_roots;
  logic         group_start_q = 1'b0;
  logic         corr_valid_q = 1'b0;
  logic [6:0]   corr_block_q;
  logic [7:0]   corr_value_q;
  logic         cw_done_q = 1'b0;
  logic         cw_fail_q;
  logic [4:0]   cw_roots_q;
  int           codewords_done;

  assign group_accept = (accumulator == ACC_EMPTY) && !word_valid;
  assign group_start = group_start_q;
  assign corr_valid = corr_valid_q;
  assign corr_group = 3'(search_group);
  assign corr_lane = 2'(search_lane);
  assign corr_block = corr_block_q;
  assign corr_value = corr_value_q;
  assign cw_done = cw_done_q;
  assign cw_uncorrectable = cw_fail_q;
  assign cw_root_count = cw_roots_q;
  assign rs_idle = (accumulator == ACC_EMPTY) && !bank_valid && !solver_busy && !solution_valid && !search_active
                   && !word_valid;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator <= ACC_EMPTY;
      bank_valid <= 1'b0;
      solver_busy <= 1'b0;
      solution_valid <= 1'b0;
      search_active <= 1'b0;
      group_start_q <= 1'b0;
      corr_valid_q <= 1'b0;
      cw_done_q <= 1'b0;
      decoding = null;
    end else begin
      group_start_q <= 1'b0;
      corr_valid_q <= 1'b0;
      cw_done_q <= 1'b0;

      // Check the sector's erasures at its start
      if (sector_begin) begin
        if (decode_queue.size() == 0) begin
          fail("sector_begin with no correctable sector waiting");
        end else begin
          decoding = decode_queue.pop_front();
          codewords_done = 0;
          port_sector = decoding;
          port_check_pending = 1'b1;
          for (int c = 0; c < 20; c++) begin
            port_cycles[c] = 0;
            port_expected[c] = 0;
          end
          expect_group = 0;
          expect_block = 0;
          if (erasure_count != 7'(decoding.erasures)) begin
            fail($sformatf("erasure_count %0d, expected %0d", erasure_count, decoding.erasures));
          end
          for (int k = 0; k < 120; k++) begin
            if (erasure_map[k] != decoding.erased_block[k]) begin
              fail($sformatf("erasure_map bit %0d wrong", k));
            end
          end
        end
      end

      // Syndrome input: groups in order, words g + 5k in order, data as received
      if (word_valid) begin
        if (decoding == null) begin
          fail("word_valid outside a decoded sector");
        end else begin
          logic [31:0] expected_word;
          int w;
          w = 5 * expect_block + expect_group;
          expected_word = {decoding.buffer[4 * w + 3], decoding.buffer[4 * w + 2], decoding.buffer[4 * w + 1],
                           decoding.buffer[4 * w]};
          if (word_group != 3'(expect_group) || word_block != 7'(expect_block)) begin
            fail($sformatf("syndrome got group %0d block %0d, expected %0d %0d", word_group, word_block,
                           expect_group, expect_block));
          end
          if (word_data !== expected_word) begin
            fail($sformatf("syndrome word %0d is 0x%08x, expected 0x%08x", w, word_data, expected_word));
          end
          if (expect_block == 119) begin
            expect_block = 0;
            expect_group++;
          end else begin
            expect_block++;
          end
        end
        if (word_block == 7'd0) begin
          accumulator_group <= word_group;
        end
        accumulator <= (word_block == 7'd119) ? ACC_FULL : ACC_BUSY;
      end else if (accumulator == ACC_FULL && !bank_valid) begin
        accumulator <= ACC_EMPTY;
        bank_valid <= 1'b1;
        bank_group <= accumulator_group;
      end

      // Solver: takes a group from the bank, one codeword after another
      if (!solver_busy && bank_valid) begin
        solver_busy <= 1'b1;
        solver_group <= bank_group;
        solver_lane <= 0;
        solver_count <= decoding.solver_cycles;
        group_start_q <= 1'b1;
      end else if (solver_busy) begin
        if (solver_count > 0) begin
          solver_count <= solver_count - 1;
        end else if (!solution_valid) begin
          solution_valid <= 1'b1;
          solution_group <= solver_group;
          solution_lane <= solver_lane;
          if (solver_lane == 3) begin
            solver_busy <= 1'b0;
            bank_valid <= 1'b0;
          end else begin
            solver_lane <= solver_lane + 1;
            solver_count <= decoding.solver_cycles;
          end
        end
      end

      // Search: starts after the previous codeword is done and a list is free
      if (solution_valid && !search_active && list_ready) begin
        int c;
        solution_valid <= 1'b0;
        search_active <= 1'b1;
        search_group <= solution_group;
        search_lane <= solution_lane;
        search_time <= 0;
        search_last <= 0;
        c = 4 * solution_group + solution_lane;
        candidate_block.delete();
        candidate_value.delete();
        search_fail = decoding.uncorrectable[c];
        if (search_fail) begin
          candidate_block.push_back(3);
          candidate_value.push_back(8'h5a);
          candidate_block.push_back(50);
          candidate_value.push_back(8'ha5);
        end else begin
          for (int k = 0; k < 120; k++) begin
            if (decoding.erased_block[k] || decoding.buffer[20 * k + c] != decoding.original[20 * k + c]) begin
              logic [7:0] value;
              value = decoding.buffer[20 * k + c] ^ decoding.original[20 * k + c];
              candidate_block.push_back(k);
              candidate_value.push_back(value);
              if (value != 8'd0) begin
                port_expected[c] += decoding.erased_block[k] ? 1 : 2;
              end
            end
          end
        end
        search_roots = candidate_block.size();
      end else if (search_active) begin
        search_time <= search_time + 1;
        // One candidate a cycle, block k not before 8 positions a cycle reach it, 5 cycles of pipeline
        if (candidate_block.size() != 0 && search_time >= 5 + candidate_block[0] / 8) begin
          corr_valid_q <= 1'b1;
          corr_block_q <= 7'(candidate_block.pop_front());
          corr_value_q <= candidate_value.pop_front();
          search_last <= search_time;
        end else if (candidate_block.size() == 0 && search_time >= 20 && search_time > search_last) begin
          cw_done_q <= 1'b1;
          cw_fail_q <= search_fail;
          cw_roots_q <= 5'(search_roots);
          search_active <= 1'b0;
          codewords_done++;
        end
      end
    end
  end

  // Corrector port: a correction in an erased block is one write, any other a read and a write
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_check_pending = 1'b0;
      port_sector = null;
    end else begin
      if (correct_request && port_sector != null) begin
        int block;
        int codeword;
        block = int'(correct_word) / 5;
        codeword = 4 * (int'(correct_word) % 5) + int'(correct_lane);
        port_cycles[codeword]++;
        if (port_sector.erased_block[block]) begin
          if (!correct_write) begin
            fail($sformatf("corrector read word %0d in erased block %0d", correct_word, block));
          end else begin
            port_erased_writes++;
          end
        end
      end
      if (u_buffer_ctl.decode_finish && port_check_pending) begin
        int total;
        int worst;
        port_check_pending = 1'b0;
        total = 0;
        worst = 0;
        for (int c = 0; c < 20; c++) begin
          if (port_cycles[c] != port_expected[c]) begin
            fail($sformatf("sector %0d codeword %0d took %0d corrector port cycles, expected %0d", port_sector.number,
                           c, port_cycles[c], port_expected[c]));
          end
          if (port_cycles[c] > 16) begin
            fail($sformatf("codeword %0d took %0d corrector port cycles, over 2e + f <= 16", c, port_cycles[c]));
          end
          total += port_cycles[c];
          worst = (port_cycles[c] > worst) ? port_cycles[c] : worst;
        end
        port_cycles_max = (worst > port_cycles_max) ? worst : port_cycles_max;
        $display("core: sector %0d decoded, %0d corrector port cycles, at most %0d a codeword, group interval at most %0d",
                 port_sector.number, total, worst, port_sector.group_interval_max);
      end
    end
  end

  // Group starts: worst interval of each sector, as GROUP_CYCLES_MAX should hold it
  int group_cycle = 0;
  int group_last = -1;
  int group_interval_seen = 0;

  always @(posedge core_clk) begin
    group_cycle++;
    if (!core_rst_n) begin
      group_last = -1;
      group_interval_seen = 0;
    end else begin
      if (sector_begin) begin
        group_last = -1;
      end
      if (group_start) begin
        if (group_last >= 0 && port_sector != null) begin
          int interval;
          interval = group_cycle - group_last;
          if (interval > port_sector.group_interval_max) begin
            port_sector.group_interval_max = interval;
          end
          if (interval > group_interval_seen) begin
            group_interval_seen = interval;
          end
          if (interval > 256) begin
            fail($sformatf("sector %0d: %0d cycles between group starts, over 256", port_sector.number, interval));
          end
        end
        group_last = group_cycle;
      end
    end
  end

  // Arbitration: the syndrome read waits only for a correction on its own macro
  int feed_stalls = 0;
  int feed_reads = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && u_buffer_ctl.feed_request) begin
      if (u_buffer_ctl.feed_grant) begin
        feed_reads++;
      end else begin
        feed_stalls++;
        if (!correct_request || correct_word[9:8] != u_buffer_ctl.feed_word[9:8]) begin
          fail("syndrome read stalled without a correction on its macro");
        end
      end
    end
  end

  // Bus monitor: burst framing, clock shape, gap and contents
  int          last_rise = -100;
  int          last_fall = -100;
  int          burst_count = 0;
  int          burst_words = 0;
  bit          in_burst = 1'b0;
  bit          bus_abort = 1'b0;
  logic        previous_clk = 1'b0;
  logic [15:0] previous_data = 16'd0;
  logic [15:0] burst [BURST_WORDS];
  int          gap_min_seen = 1000000;
  int          burst_start = 0;

  task automatic finish_burst();
    Sector s;
    int mismatches;
    in_burst = 1'b0;
    if (bus_abort) begin
      $display("bus: burst cut off after %0d words by the core reset", burst_words);
      bus_abort = 1'b0;
      return;
    end
    burst_count++;
    if (burst_words != BURST_WORDS) begin
      fail($sformatf("burst of %0d words", burst_words));
      return;
    end
    if (burst_queue.size() == 0) begin
      fail("burst with no sector expected");
      return;
    end
    s = burst_queue.pop_front();
    mismatches = 0;
    for (int n = 0; n < BURST_WORDS; n++) begin
      if (burst[n] !== s.burst_word(n)) begin
        if (mismatches < 8) begin
          fail($sformatf("sector %0d word %0d is 0x%04x, expected 0x%04x", s.number, n, burst[n], s.burst_word(n)));
        end
        mismatches++;
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("sector %0d has %0d wrong words", s.number, mismatches));
    end
    if (s.ends) begin
      s.latency = burst_start - s.end_cycle;
      $display("bus: sector %0d first ob_clk edge %0d core cycles after its end word entered rd_fifo", s.number,
               s.latency);
    end
    streamed_expected++;
    bad_expected += (s.trailer[9:5] != 5'd0) ? 1 : 0;
    corrected_expected += s.corrected;
    $display("bus: sector %0d streamed, trailer 0x%04x, f %0d, %0d bad codewords, %0d bytes corrected",
             s.number, s.trailer, s.erasures, s.bad_codewords, s.corrected);
  endtask

  always @(posedge core_clk) begin
    #0.5;
    bus_cycle++;
    if (ob_clk && !previous_clk) begin
      if (!in_burst) begin
        in_burst = 1'b1;
        burst_words = 0;
        burst_start = bus_cycle;
        if (bus_cycle - last_fall < GAP_MIN) begin
          fail($sformatf("gap of %0d core cycles between bursts", bus_cycle - last_fall));
        end
        if (burst_count > 0 && bus_cycle - last_fall < gap_min_seen) begin
          gap_min_seen = bus_cycle - last_fall;
        end
      end else if (bus_cycle - last_rise != 2) begin
        fail($sformatf("ob_clk period of %0d core cycles", bus_cycle - last_rise));
      end
      if (burst_words < BURST_WORDS) begin
        burst[burst_words] = ob_data;
      end
      burst_words++;
      last_rise = bus_cycle;
    end else if (!ob_clk && previous_clk) begin
      last_fall = bus_cycle;
      if (ob_data !== previous_data && !bus_abort) begin
        fail("ob_data changed on a falling edge of ob_clk");
      end
    end else if (ob_clk && previous_clk) begin
      fail("ob_clk high for two core cycles");
    end else if (in_burst && bus_cycle - last_fall >= 1) begin
      finish_burst();
    end
    if (!in_burst && !ob_clk && bus_cycle - last_fall >= 1 && ob_data !== 16'd0) begin
      fail("ob_data not zero between bursts");
    end
    previous_clk = ob_clk;
    previous_data = ob_data;
  end

  // Flush the expectations when the core is reset
  always @(negedge core_rst_n) begin
    if (chip_reset_n) begin
      decode_queue.delete();
      burst_queue.delete();
      open_sector = null;
      overruns_expected = 0;
      streamed_expected = 0;
      bad_expected = 0;
      corrected_expected = 0;
      if (in_burst) begin
        bus_abort = 1'b1;
      end
    end
  end

  task automatic wait_quiet();
    int idle_cycles;
    idle_cycles = 0;
    while (idle_cycles < 40) begin
      @(posedge core_clk);
      if (burst_queue.size() == 0 && !in_burst && !fifo_valid && rs_idle && !u_ob_streamer.running) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
    end
  endtask

  task automatic check_counters(input string label);
    if (sectors_streamed != 16'(streamed_expected)) begin
      fail($sformatf("%s: SECTORS_STREAMED %0d, expected %0d", label, sectors_streamed, streamed_expected));
    end
    if (sectors_bad != 16'(bad_expected)) begin
      fail($sformatf("%s: SECTORS_BAD %0d, expected %0d", label, sectors_bad, bad_expected));
    end
    if (corrected_bytes != 16'(corrected_expected)) begin
      fail($sformatf("%s: CORRECTED_BYTES %0d, expected %0d", label, corrected_bytes, corrected_expected));
    end
    if (group_cycles_max != 16'(group_interval_seen)) begin
      fail($sformatf("%s: GROUP_CYCLES_MAX %0d, measured %0d", label, group_cycles_max, group_interval_seen));
    end
    if (overruns != 16'(overruns_expected)) begin
      fail($sformatf("%s: OVERRUNS %0d, expected %0d", label, overruns, overruns_expected));
    end
    if (burst_queue.size() != 0 || decode_queue.size() != 0 || sent_queue.size() != 0) begin
      fail($sformatf("%s: %0d bursts, %0d decodes, %0d sectors still expected", label, burst_queue.size(),
                     decode_queue.size(), sent_queue.size()));
    end
    $display("%s: counters streamed %0d, bad %0d, corrected bytes %0d, overruns %0d, last trailer 0x%04x, group cycles max %0d",
             label, sectors_streamed, sectors_bad, corrected_bytes, overruns, last_trailer, group_cycles_max);
  endtask

  // Pulse irq_clear, optionally in the cycle of a burst's end
  logic clear_manual = 1'b0;
  logic clear_on_done = 1'b0;

  assign irq_clear = clear_manual | (clear_on_done & stream_done);

  // Group interval at f = 16 must stay this far under 256
  localparam int F16_INTERVAL_LIMIT = 232;

  initial begin
    Sector s;
    int number;
    int interval_e8;
    int interval_f16;
    int latency_worst;

    number = 1;
    $display("core: reset");
    #40;
    chip_reset_n = 1'b1;
    repeat (8) @(posedge wr_clk);

    // Sector without errors, then one with errors in several codewords
    $display("core: clean sector and sector with errors");
    pace = 2;
    s = new(number++);
    send_sector(s);
    s = new(number++);
    for (int c = 0; c < 20; c += 3) begin
      for (int e = 0; e < 8; e++) begin
        s.add_error(c, 7 + 13 * e);
      end
    end
    // Two corrections in one word: codewords 4 and 5 at block 60
    s.add_error(4, 60);
    s.add_error(5, 60);
    s.uncorrectable[9] = 1'b1;
    s.add_error(9, 30);
    send_sector(s);

    wait_quiet();
    check_counters("errors");

    // Every codeword at e = 8, where the solver bounds the group interval
    $display("core: e = 8 in every codeword");
    s = new(number++);
    for (int c = 0; c < 20; c++) begin
      for (int e = 0; e < 8; e++) begin
        s.add_error(c, 3 + 14 * e + c % 7);
      end
    end
    send_sector(s);
    wait_quiet();
    interval_e8 = s.group_interval_max;
    latency_worst = s.latency;
    $display("core: e = 8, group interval at most %0d (limit 256)", interval_e8);
    check_counters("e = 8");

    // Erasure limit: f = 16 in clustered blocks, first in macro 1, then in macro 0 where the next group's reads start
    for (int first = 60; first >= 20; first -= 40) begin
      $display("core: f = 16 in blocks %0d to %0d, every codeword corrected", first, first + 15);
      s = new(number++);
      for (int k = first; k < first + 16; k++) begin
        s.erase_block(k);
        for (int c = 0; c < 20; c++) begin
          s.original[20 * k + c] = 8'($urandom_range(1, 255));
        end
      end
      // Give codeword 0 four erased bytes that were zero: their corrections write nothing
      for (int k = first; k < first + 4; k++) begin
        s.original[20 * k] = 8'd0;
      end
      s.solver_cycles = 20;
      send_sector(s);
      wait_quiet();
      interval_f16 = (s.group_interval_max > interval_f16) ? s.group_interval_max : interval_f16;
      latency_worst = (s.latency > latency_worst) ? s.latency : latency_worst;
      $display("core: f = 16, group interval at most %0d (limit %0d with margin, 256 hard)", s.group_interval_max,
               F16_INTERVAL_LIMIT);
      if (s.group_interval_max > F16_INTERVAL_LIMIT) begin
        fail($sformatf("f = 16: group interval %0d leaves less than %0d cycles of margin", s.group_interval_max,
                       256 - F16_INTERVAL_LIMIT));
      end
    end
    $display("core: f = 17");
    s = new(number++);
    for (int k = 40; k < 57; k++) begin
      s.erase_block(k);
    end
    send_sector(s);
    wait_quiet();
    check_counters("limits");

    // Cut short by the read path, data sync missing, closed by the next start
    $display("core: cut short, data sync missing, closed at a new start");
    s = new(number++);
    s.words = 200;
    s.status = 6'b100001;
    send_sector(s);
    s = new(number++);
    s.words = 0;
    s.status = 6'b010000;
    send_sector(s);
    s = new(number++);
    s.words = 540;
    s.ends = 1'b0;
    send_sector(s);
    s = new(number++);
    s.add_error(0, 0);
    s.add_error(19, 119);
    s.add_error(18, 103);
    send_sector(s);
    wait_quiet();
    check_counters("fill");

    // Good ID copies 3, 2, 1 and 0 from the end status, and 0 for a sector closed by the next start
    $display("core: good ID copies in the trailer");
    for (int copies = 3; copies >= 0; copies--) begin
      s = new(number++);
      s.status = {3'b000, 2'(copies), copies != 0};
      send_sector(s);
    end
    s = new(number++);
    s.words = 300;
    s.ends = 1'b0;
    send_sector(s);
    s = new(number++);
    s.status = 6'b000101;
    s.add_error(3, 17);
    s.uncorrectable[3] = 1'b1;
    send_sector(s);
    wait_quiet();
    if (last_trailer[14:13] != 2'd2 || last_trailer != s.trailer) begin
      fail($sformatf("LAST_TRAILER 0x%04x, expected 0x%04x with two good copies", last_trailer, s.trailer));
    end
    check_counters("good copies");

    // Overrun: four short sectors at once, the fourth finds no free buffer
    $display("core: overrun");
    pace = 1;
    for (int i = 0; i < 4; i++) begin
      s = new(number++);
      s.words = 0;
      s.status = 6'b010000;
      send_sector(s);
    end
    send(KIND_DATA, 32'h1234_5678);
    send(KIND_END, 32'd0);
    wait_quiet();
    if (irq_pending != 3'b111) begin
      fail($sformatf("irq_pending 0x%0x after an overrun and a bad sector, expected 0x7", irq_pending));
    end
    check_counters("overrun");
    pace = 2;

    // Interrupt clear: a clear in the cycle of the event leaves the bit set
    $display("core: interrupt clear against an event in the same cycle");
    irq_clear_mask = 3'b111;
    @(posedge core_clk);
    #1;
    clear_manual = 1'b1;
    @(posedge core_clk);
    #1;
    clear_manual = 1'b0;
    if (irq_pending != 3'b000) begin
      fail($sformatf("irq_pending 0x%0x after a clear", irq_pending));
    end
    irq_clear_mask = 3'b001;
    clear_on_done = 1'b1;
    s = new(number++);
    send_sector(s);
    wait_quiet();
    clear_on_done = 1'b0;
    if (irq_pending != 3'b001) begin
      fail($sformatf("irq_pending 0x%0x after a clear in the event's cycle, expected 0x1", irq_pending));
    end
    check_counters("interrupt");

    // Core reset alone in the middle of a burst
    $display("core: core reset in mid-burst");
    s = new(number++);
    send_sector(s);
    wait (in_burst && burst_words == 500);
    #2.9;
    begin
      logic clock_before;
      clock_before = ob_clk;
      core_soft_reset = 1'b1;
      #0.2;
      if (ob_clk !== clock_before) begin
        fail("ob_clk changed in mid-cycle at reset");
      end
      @(posedge core_clk);
      #0.5;
      if (ob_clk !== 1'b0 || ob_data !== 16'd0) begin
        fail("bus not low at the first edge after reset");
      end
    end
    repeat (5) @(posedge core_clk);
    #1.3;
    core_soft_reset = 1'b0;
    repeat (20) @(posedge core_clk);
    if (ob_clk !== 1'b0 || u_ob_streamer.running) begin
      fail("bus moving after the core reset");
    end
    check_counters("core reset");

    // Core reset alone in the middle of a sector: the rest of it is discarded
    $display("core: core reset in mid-sector");
    s = new(number++);
    s.words = 120;
    s.ends = 1'b0;
    send_sector(s);
    core_soft_reset = 1'b1;
    repeat (5) @(posedge core_clk);
    core_soft_reset = 1'b0;
    repeat (10) @(posedge wr_clk);
    s.words = 480;
    s.ends = 1'b1;
    send_sector(s, 1'b0);
    repeat (10) @(posedge core_clk);
    if (u_buffer_ctl.buffer_free != 3'b111) begin
      fail("a buffer was taken by words outside a sector");
    end
    s = new(number++);
    send_sector(s);
    wait_quiet();
    check_counters("core reset in a sector");

    // Read-domain reset alone in mid-sector: the next start closes the sector
    $display("core: read-domain reset in mid-sector");
    s = new(number++);
    s.words = 230;
    s.ends = 1'b0;
    send_sector(s);
    repeat (10) @(posedge wr_clk);
    read_soft_reset = 1'b1;
    repeat (5) @(posedge wr_clk);
    read_soft_reset = 1'b0;
    repeat (5) @(posedge wr_clk);
    s = new(number++);
    send_sector(s);
    wait_quiet();
    check_counters("read reset");

    if (count_dropped != 16'd0) begin
      fail($sformatf("%0d words dropped at rd_fifo", count_dropped));
    end
    $display("core: %0d bursts, shortest gap %0d core cycles, %0d syndrome reads, %0d stalled by corrections",
             burst_count, gap_min_seen, feed_reads, feed_stalls);
    $display("core: worst group interval %0d at f = 16 clustered, %0d at e = 8; %0d erased corrections written alone",
             interval_f16, interval_e8, port_erased_writes);
    $display("core: at most %0d corrector port cycles a codeword, at most %0d core cycles from end word to burst at e = 8 and f = 16",
             port_cycles_max, latency_worst);
    if (errors == 0) begin
      $display("PASS tb_core");
    end else begin
      $display("FAIL tb_core: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_core: timeout");
    $finish;
  end

endmodule
