// Sector receive writer
module receive_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              fifo_valid,
  input  logic [1:0]        fifo_kind,
  output logic              fifo_pop,
  input  logic [2:0]        buffer_free,
  output logic [2:0]        take,
  output logic [2:0]        filled,
  output logic [2:0]        write_valid,
  output logic [2:0][9:0]   write_word,
  output logic [2:0]        write_zero,
  output logic [2:0][119:0] erasure_map,
  output logic [2:0][6:0]   erasure_count,
  output logic              receive_start,
  output logic              receive_end,
  output logic              receive_cut,
  output logic              receive_overrun,
  output logic [1:0]        start_buffer,
  output logic [1:0]        close_buffer
);

  localparam logic [1:0] KIND_ERASED = 2'b01;
  localparam logic [1:0] KIND_START = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;
  localparam logic [9:0] SECTOR_WORDS = 10'd600;

  logic       open;
  logic [1:0] open_buffer;
  logic [1:0] turn;
  logic       start_word;
  logic       end_word;
  logic       data_word;

  // Take every word the FIFO offers
  assign fifo_pop = fifo_valid;
  assign start_word = fifo_valid && fifo_kind == KIND_START;
  assign end_word = fifo_valid && fifo_kind == KIND_END;
  assign data_word = fifo_valid && !fifo_kind[1];

  // Sector events
  assign receive_cut = start_word & open;
  assign receive_end = end_word & open;
  assign receive_start = start_word & buffer_free[turn];
  assign receive_overrun = start_word & ~buffer_free[turn];
  assign start_buffer = turn;
  assign close_buffer = open_buffer;

  // Open sector and buffer turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_buffer <= 2'd0;
      turn <= 2'd0;
    end else if (receive_start) begin
      open <= 1'b1;
      open_buffer <= turn;
      turn <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
    end else if (start_word || end_word) begin
      open <= 1'b0;
    end
  end

  // Word pointer, fill and erasure map of each buffer
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic         filling;
    logic [9:0]   word;
    logic [2:0]   phase;
    logic         block_erased;
    logic [6:0]   count;
    logic [119:0] map;
    logic         room;
    logic         receive_write;
    logic         fill_write;
    logic         close;
    logic         erased;
    logic         block_end;
    logic         block_done;
    logic         block_flag;
    logic         map_clk;

    assign room = (word != SECTOR_WORDS);
    assign receive_write = open && open_buffer == b && data_word && room;
    assign fill_write = filling & room;
    assign close = (receive_cut | receive_end) && open_buffer == b;
    assign erased = fill_write || fifo_kind == KIND_ERASED;
    assign block_end = write_valid[b] && phase == 3'd4;

    assign take[b] = receive_start && turn == b;
    assign filled[b] = filling & ~room;
    assign write_valid[b] = receive_write | fill_write;
    assign write_word[b] = word;
    assign write_zero[b] = erased;
    assign erasure_map[b] = map;
    assign erasure_count[b] = count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filling <= 1'b0;
        word <= 10'd0;
        phase <= 3'd0;
        block_erased <= 1'b0;
        block_done <= 1'b0;
        block_flag <= 1'b0;
        count <= 7'd0;
      end else if (take[b]) begin
        filling <= 1'b0;
        word <= 10'd0;
        phase <= 3'd0;
        block_erased <= 1'b0;
        block_done <= 1'b0;
        block_flag <= 1'b0;
        count <= 7'd0;
      end else begin
        if (close) begin
          filling <= 1'b1;
        end else if (filled[b]) begin
          filling <= 1'b0;
        end

        // Count the block a cycle after its last word, off the FIFO's output path
        block_done <= block_end;
        if (block_end) begin
          block_flag <= block_erased | erased;
        end
        if (block_done) begin
          count <= count + {6'd0, block_flag};
        end

        if (write_valid[b]) begin
          word <= word + 10'd1;
          if (block_end) begin
            phase <= 3'd0;
            block_erased <= 1'b0;
          end else begin
            phase <= phase + 3'd1;
            block_erased <= block_erased | erased;
          end
        end
      end
    end

    // Shift in one bit per block, so block k ends at bit k after 120 blocks
    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (block_done),
      .test_enable (test_enable),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      map <= {block_flag, map[119:1]};
    end
  end

endmodule
