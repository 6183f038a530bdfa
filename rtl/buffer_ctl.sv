// Sector buffer control
module buffer_ctl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // rd_fifo read side
  input  logic         fifo_valid,
  input  logic [1:0]   fifo_kind,
  input  logic [31:0]  fifo_data,
  output logic         fifo_pop,

  // sector events
  output logic         receive_start,
  output logic         receive_end,
  output logic         receive_cut,
  output logic         receive_overrun,
  output logic [1:0]   start_buffer,
  output logic [1:0]   close_buffer,
  output logic         decode_start,
  output logic [1:0]   decode_buffer,

  // syndrome
  output logic         word_valid,
  output logic [2:0]   word_group,
  output logic [6:0]   word_block,
  output logic [31:0]  word_data,
  input  logic         group_accept,

  // bm_solver
  output logic         sector_begin,
  output logic [119:0] erasure_map,
  output logic [6:0]   erasure_count,

  // chien_forney
  input  logic         cw_done,
  input  logic         rs_idle,

  // corrector
  input  logic         correct_request,
  input  logic         correct_write,
  input  logic [9:0]   correct_word,
  input  logic [1:0]   correct_lane,
  input  logic [7:0]   correct_byte,
  input  logic         correct_busy,
  output logic [31:0]  correct_read_data,

  // ob_streamer
  output logic         stream_ready,
  output logic [1:0]   stream_buffer,
  input  logic         stream_start,
  input  logic         stream_done,
  input  logic         stream_read,
  input  logic [9:0]   stream_word,
  output logic [31:0]  stream_read_data
);

  typedef enum logic [2:0] {
    FREE,
    RECEIVING,
    FULL,
    CORRECTING,
    CORRECTED,
    STREAMING
  } buffer_state_t;

  logic [2:0]         buffer_free;
  logic [2:0]         buffer_full;
  logic [2:0]         buffer_corrected;
  logic [2:0]         take;
  logic [2:0]         filled;
  logic [2:0]         write_valid;
  logic [2:0][9:0]    write_word;
  logic [2:0]         write_zero;
  logic [2:0][119:0]  erasure_maps;
  logic [2:0][6:0]    erasure_counts;
  logic [2:0]         decode_select;
  logic [3:0][2:0]    map_select;
  logic               map_load;
  logic               map_clk;
  logic               decode_finish;
  logic               feed_request;
  logic [9:0]         feed_word;
  logic [2:0]         feed_group;
  logic [6:0]         feed_block;
  logic               feed_grant;
  logic [31:0]        correct_data;
  logic [3:0]         correct_lanes;
  logic [2:0]         stream_select;
  logic [31:0]        bank_read_data [3][3];
  logic               feed_stage1;
  logic               feed_stage2;
  logic               feed_stage3;
  logic [11:0]        feed_tag1;
  logic [11:0]        feed_tag2;
  logic [11:0]        feed_tag3;
  logic               correct_read;
  logic               correct_stage1;
  logic               correct_stage2;
  logic [1:0]         correct_macro1;
  logic [1:0]         correct_macro2;
  logic               stream_stage1;
  logic               stream_stage2;
  logic [1:0]         stream_macro1;
  logic [1:0]         stream_macro2;
  logic [2:0][2:0]    feed_land;
  logic [2:0][2:0]    correct_land;
  logic [2:0][2:0]    stream_land;
  logic [31:0]        feed_data;
  logic               word_clk;

  receive_writer u_receive_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .fifo_valid      (fifo_valid),
    .fifo_kind       (fifo_kind),
    .fifo_pop        (fifo_pop),
    .buffer_free     (buffer_free),
    .take            (take),
    .filled          (filled),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_zero      (write_zero),
    .erasure_map     (erasure_maps),
    .erasure_count   (erasure_counts),
    .receive_start   (receive_start),
    .receive_end     (receive_end),
    .receive_cut     (receive_cut),
    .receive_overrun (receive_overrun),
    .start_buffer    (start_buffer),
    .close_buffer    (close_buffer)
  );

  decode_ctl u_decode_ctl (
    .clk           (clk),
    .rst_n         (rst_n),
    .buffer_full   (buffer_full),
    .erasure_count (erasure_count),
    .rs_idle       (rs_idle),
    .correct_busy  (correct_busy),
    .group_accept  (group_accept),
    .cw_done       (cw_done),
    .feed_grant    (feed_grant),
    .decode_buffer (decode_buffer),
    .decode_select (decode_select),
    .map_select    (map_select),
    .map_load      (map_load),
    .decode_start  (decode_start),
    .decode_finish (decode_finish),
    .sector_begin  (sector_begin),
    .feed_request  (feed_request),
    .feed_word     (feed_word),
    .feed_group    (feed_group),
    .feed_block    (feed_block)
  );

  // Hold the erasures of the buffer being decoded from the cycle before its start
  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_load),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_map_slice
    logic [29:0] slice;

    always_ff @(posedge map_clk) begin
      slice <= (erasure_maps[0][30 * s +: 30] & {30{map_select[s][0]}})
             | (erasure_maps[1][30 * s +: 30] & {30{map_select[s][1]}})
             | (erasure_maps[2][30 * s +: 30] & {30{map_select[s][2]}});
    end

    assign erasure_map[30 * s +: 30] = slice;
  end

  always_ff @(posedge map_clk) begin
    erasure_count <= (erasure_counts[0] & {7{decode_select[0]}})
                   | (erasure_counts[1] & {7{decode_select[1]}})
                   | (erasure_counts[2] & {7{decode_select[2]}});
  end

  // Buffer rotation of the streamer
  assign stream_ready = |(buffer_corrected & stream_select);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_buffer <= 2'd0;
      stream_select <= 3'b001;
    end else if (stream_done) begin
      stream_buffer <= (stream_buffer == 2'd2) ? 2'd0 : stream_buffer + 2'd1;
      stream_select <= {stream_select[1:0], stream_select[2]};
    end
  end

  // Corrections take the macro, the syndrome read waits
  assign correct_read = correct_request & ~correct_write;
  assign feed_grant = feed_request && !(correct_request && correct_word[9:8] == feed_word[9:8]);

  // Place a correction byte in its lane
  assign correct_data = {4{correct_byte}};
  assign correct_lanes = 4'b0001 << correct_lane;

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    buffer_state_t state;
    logic          receiving;
    logic          correcting;
    logic          streaming;
    logic [31:0]   receive_data;
    logic [31:0]   write_data;
    logic [3:0]    write_lanes;
    logic [7:0]    mode_address;

    assign buffer_free[b] = (state == FREE);
    assign buffer_full[b] = (state == FULL);
    assign buffer_corrected[b] = (state == CORRECTED);
    assign receiving = (state == RECEIVING);
    assign correcting = (state == CORRECTING);
    assign streaming = (state == STREAMING);
    assign receive_data = write_zero[b] ? 32'd0 : fifo_data;

    // Choose the buffer's writer and reader once for its three macros
    assign write_data = receiving ? receive_data : correct_data;
    assign write_lanes = receiving ? 4'b1111 : correct_lanes;

    always_comb begin
      if (receiving) begin
        mode_address = write_word[b][7:0];
      end else if (streaming) begin
        mode_address = stream_word[7:0];
      end else begin
        mode_address = feed_word[7:0];
      end
    end

    // Buffer state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= FREE;
      end else begin
        case (state)
          FREE: begin
            if (take[b]) begin
              state <= RECEIVING;
            end
          end
          RECEIVING: begin
            if (filled[b]) begin
              state <= FULL;
            end
          end
          FULL: begin
            if (decode_start && decode_select[b]) begin
              state <= CORRECTING;
            end
          end
          CORRECTING: begin
            if (decode_finish && decode_select[b]) begin
              state <= CORRECTED;
            end
          end
          CORRECTED: begin
            if (stream_start && stream_select[b]) begin
              state <= STREAMING;
            end
          end
          STREAMING: begin
            if (stream_done && stream_select[b]) begin
              state <= FREE;
            end
          end
          default: begin
            state <= FREE;
          end
        endcase
      end
    end

    // Port multiplexer, registers and macro
    for (genvar m = 0; m < 3; m++) begin : g_bank
      logic        receive_access;
      logic        correct_access;
      logic        feed_access;
      logic        stream_access;
      logic        access;
      logic        write;
      logic [7:0]  address;
      logic        sram_enable;
      logic        sram_write;
      logic [7:0]  sram_address;
      logic [31:0] sram_write_data;
      logic [31:0] sram_write_mask;
      logic [31:0] sram_read_data;

      assign receive_access = receiving && write_valid[b] && write_word[b][9:8] == m;
      assign correct_access = correcting && correct_request && correct_word[9:8] == m;
      assign feed_access = correcting && feed_grant && feed_word[9:8] == m;
      assign stream_access = streaming && stream_read && stream_word[9:8] == m;
      assign access = receive_access | correct_access | feed_access | stream_access;
      assign write = receive_access | (correct_access & correct_write);
      assign address = correct_access ? correct_word[7:0] : mode_address;

      bank_port u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .access          (access),
        .write           (write),
        .address         (address),
        .write_data      (write_data),
        .write_lanes     (write_lanes),
        .sram_enable     (sram_enable),
        .sram_write      (sram_write),
        .sram_address    (sram_address),
        .sram_write_data (sram_write_data),
        .sram_write_mask (sram_write_mask),
        .sram_read_data  (sram_read_data),
        .read_data       (bank_read_data[b][m])
      );

      sram_256x32 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .write_mask (sram_write_mask),
        .read_data  (sram_read_data)
      );
    end
  end

  // Follow each reader's requests to the macro where its data lands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_stage1 <= 1'b0;
      feed_stage2 <= 1'b0;
      feed_stage3 <= 1'b0;
      feed_tag1 <= 12'd0;
      feed_tag2 <= 12'd0;
      feed_tag3 <= 12'd0;
      correct_stage1 <= 1'b0;
      correct_stage2 <= 1'b0;
      correct_macro1 <= 2'd0;
      correct_macro2 <= 2'd0;
      stream_stage1 <= 1'b0;
      stream_stage2 <= 1'b0;
      stream_macro1 <= 2'd0;
      stream_macro2 <= 2'd0;
      feed_land <= '0;
      correct_land <= '0;
      stream_land <= '0;
      word_valid <= 1'b0;
      word_group <= 3'd0;
      word_block <= 7'd0;
    end else begin
      feed_stage1 <= feed_grant;
      feed_stage2 <= feed_stage1;
      feed_stage3 <= feed_stage2;
      feed_tag1 <= {feed_group, feed_block, feed_word[9:8]};
      feed_tag2 <= feed_tag1;
      feed_tag3 <= feed_tag2;
      word_valid <= feed_stage3;
      word_group <= feed_tag3[11:9];
      word_block <= feed_tag3[8:2];

      correct_stage1 <= correct_read;
      correct_stage2 <= correct_stage1;
      correct_macro1 <= correct_word[9:8];
      correct_macro2 <= correct_macro1;

      stream_stage1 <= stream_read;
      stream_stage2 <= stream_stage1;
      stream_macro1 <= stream_word[9:8];
      stream_macro2 <= stream_macro1;

      // Decode each landing macro into one-hot selects, one per read-data register
      for (int b = 0; b < 3; b++) begin
        for (int m = 0; m < 3; m++) begin
          if (feed_stage2) begin
            feed_land[b][m] <= decode_select[b] && feed_tag2[1:0] == 2'(m);
          end
          if (correct_stage2) begin
            correct_land[b][m] <= decode_select[b] && correct_macro2 == 2'(m);
          end
          if (stream_stage2) begin
            stream_land[b][m] <= stream_select[b] && stream_macro2 == 2'(m);
          end
        end
      end
    end
  end

  // Select the landed read data
  always_comb begin
    feed_data = 32'd0;
    correct_read_data = 32'd0;
    stream_read_data = 32'd0;
    for (int b = 0; b < 3; b++) begin
      for (int m = 0; m < 3; m++) begin
        feed_data = feed_data | (bank_read_data[b][m] & {32{feed_land[b][m]}});
        correct_read_data = correct_read_data | (bank_read_data[b][m] & {32{correct_land[b][m]}});
        stream_read_data = stream_read_data | (bank_read_data[b][m] & {32{stream_land[b][m]}});
      end
    end
  end

  // Syndrome word register
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (feed_stage3),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= feed_data;
  end

endmodule
