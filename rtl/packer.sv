// FIFO word packer
module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        nibble_valid,
  input  logic [3:0]  nibble,
  input  logic        nibble_block,
  input  logic        nibble_last,
  input  logic        nibble_erased,
  input  logic        sector_begin,
  input  logic        sector_end,
  input  logic        end_coasted,
  input  logic        end_data_sync_missing,
  input  logic        end_cut_short,
  input  logic [31:0] id,
  input  logic        id_valid,
  input  logic [1:0]  good_copies,
  output logic        fifo_write,
  output logic [1:0]  fifo_kind,
  output logic [31:0] fifo_data,
  output logic [31:0] last_id
);

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_ERASED = 2'b01;
  localparam logic [1:0] KIND_START = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;

  localparam logic [2:0] LAST_WORD_STEP = 3'd5;

  logic [39:0][3:0] line;
  logic [2:0]       emit_step;
  logic             emit_erased;
  logic             end_pending;
  logic [5:0]       end_status;
  logic             block_done;
  logic             word_due;
  logic             start_due;
  logic             end_due;
  logic [7:0][3:0]  block_nibbles;
  logic [31:0]      block_word;
  logic [31:0]      start_word;

  assign block_done = nibble_valid && nibble_block && nibble_last;

  // Hold a whole block, because a defect in its last cycle still erases its first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[38:0], nibble};
    end
  end

  // Send the five words back to back, taking each where the line has shifted it
  always_comb begin
    case (emit_step)
      3'd1: block_nibbles = line[39:32];
      3'd2: block_nibbles = line[32:25];
      3'd3: block_nibbles = line[25:18];
      3'd4: block_nibbles = line[18:11];
      default: block_nibbles = line[11:4];
    endcase
  end

  // Put byte 4w+j of the block in lane j
  assign block_word = {block_nibbles[1], block_nibbles[0], block_nibbles[3], block_nibbles[2], block_nibbles[5], block_nibbles[4], block_nibbles[7], block_nibbles[6]};
  assign start_word = id_valid ? id : 32'd0;

  assign word_due = emit_step != 3'd0;
  assign start_due = sector_begin && !word_due;
  assign end_due = end_pending && !word_due && !block_done && !sector_begin;

  // Schedule the block words and the end word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_step <= '0;
      emit_erased <= 1'b0;
      end_pending <= 1'b0;
      end_status <= '0;
    end else begin
      if (block_done) begin
        emit_step <= 3'd1;
        emit_erased <= nibble_erased;
      end else if (emit_step == LAST_WORD_STEP) begin
        emit_step <= '0;
      end else if (emit_step != 3'd0) begin
        emit_step <= emit_step + 3'd1;
      end

      if (sector_end) begin
        end_pending <= 1'b1;
        end_status <= {end_cut_short, end_data_sync_missing, end_coasted, good_copies, id_valid};
      end else if (end_due) begin
        end_pending <= 1'b0;
      end
    end
  end

  // Register the FIFO word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_kind <= KIND_DATA;
      fifo_data <= '0;
      last_id <= '0;
    end else begin
      fifo_write <= word_due || start_due || end_due;
      if (word_due) begin
        fifo_kind <= emit_erased ? KIND_ERASED : KIND_DATA;
        fifo_data <= emit_erased ? 32'd0 : block_word;
      end else if (start_due) begin
        fifo_kind <= KIND_START;
        fifo_data <= start_word;
        last_id <= start_word;
      end else if (end_due) begin
        fifo_kind <= KIND_END;
        fifo_data <= {26'd0, end_status};
      end
    end
  end

endmodule
