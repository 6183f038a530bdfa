// Sector status and core counters
module sector_status (
  input  logic        clk,
  input  logic        rst_n,

  // buffer_ctl
  input  logic        receive_start,
  input  logic        receive_end,
  input  logic        receive_cut,
  input  logic        receive_overrun,
  input  logic [1:0]  start_buffer,
  input  logic [1:0]  close_buffer,
  input  logic [31:0] fifo_data,
  input  logic        decode_start,
  input  logic [1:0]  decode_buffer,
  input  logic [6:0]  erasure_count,
  input  logic        sector_begin,
  input  logic [1:0]  stream_buffer,

  // Reed-Solomon units
  input  logic        group_start,
  input  logic        cw_done,
  input  logic        cw_uncorrectable,
  input  logic [4:0]  cw_root_count,

  // ob_streamer
  input  logic        stream_done,
  output logic [15:0] stream_header,
  output logic [15:0] stream_trailer,

  // status registers
  output logic [15:0] sectors_streamed,
  output logic [15:0] sectors_bad,
  output logic [15:0] corrected_bytes,
  output logic [15:0] last_trailer,
  output logic [15:0] group_cycles_max,
  output logic [15:0] overruns,
  input  logic        irq_clear,
  input  logic [2:0]  irq_clear_mask,
  output logic [2:0]  irq_pending
);

  localparam logic [6:0] ERASURE_LIMIT = 7'd16;
  localparam logic [4:0] CODEWORDS = 5'd20;

  logic [2:0][15:0] header;
  logic [2:0][15:0] trailer;
  logic [2:0][9:0]  corrected;
  logic [9:0]       stream_corrected;
  logic             stream_finished;
  logic             overflow;
  logic [4:0]       erasures;
  logic             sector_bad;
  logic [16:0]      corrected_sum;
  logic [15:0]      group_interval;
  logic             group_seen;
  logic [2:0]       irq_event;
  logic [2:0]       irq_cleared;

  assign overflow = (erasure_count > ERASURE_LIMIT);
  assign erasures = (erasure_count > 7'd31) ? 5'd31 : erasure_count[4:0];

  // Record of each buffer's sector
  for (genvar b = 0; b < 3; b++) begin : g_record
    logic [15:0] id;
    logic        id_valid;
    logic [1:0]  good_copies;
    logic        coasted;
    logic        sync_missing;
    logic        cut_short;
    logic [4:0]  erasure_field;
    logic [4:0]  bad_codewords;
    logic [9:0]  corrected_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        id <= 16'd0;
        id_valid <= 1'b0;
        good_copies <= 2'd0;
        coasted <= 1'b0;
        sync_missing <= 1'b0;
        cut_short <= 1'b0;
        erasure_field <= 5'd0;
        bad_codewords <= 5'd0;
        corrected_count <= 10'd0;
      end else begin
        // Take the track low byte and sector number from the start word
        if (receive_start && start_buffer == b) begin
          id <= {fifo_data[23:16], fifo_data[7:0]};
          id_valid <= 1'b0;
          good_copies <= 2'd0;
          coasted <= 1'b0;
          sync_missing <= 1'b0;
          cut_short <= 1'b0;
        end

        // Take the read path's status from the end word
        if (receive_end && close_buffer == b) begin
          id_valid <= fifo_data[0];
          good_copies <= fifo_data[2:1];
          coasted <= fifo_data[3];
          sync_missing <= fifo_data[4];
          cut_short <= fifo_data[5];
        end

        // Mark a sector closed by the next start word
        if (receive_cut && close_buffer == b) begin
          cut_short <= 1'b1;
        end

        // Take f when decoding starts, and give up every codeword over the limit
        if (decode_start && decode_buffer == b) begin
          erasure_field <= erasures;
          bad_codewords <= overflow ? CODEWORDS : 5'd0;
          corrected_count <= 10'd0;
        end else if (cw_done && decode_buffer == b) begin
          if (cw_uncorrectable) begin
            bad_codewords <= bad_codewords + 5'd1;
          end else begin
            corrected_count <= corrected_count + {5'd0, cw_root_count};
          end
        end
      end
    end

    assign header[b] = id;
    assign trailer[b] = {id_valid, good_copies, cut_short | sync_missing, sync_missing, coasted, bad_codewords,
                         erasure_field};
    assign corrected[b] = corrected_count;
  end

  // Copy the streaming buffer's record into registers; it is final before the burst starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_header <= 16'd0;
      stream_trailer <= 16'd0;
      stream_corrected <= 10'd0;
    end else begin
      stream_header <= header[stream_buffer];
      stream_trailer <= trailer[stream_buffer];
      stream_corrected <= corrected[stream_buffer];
    end
  end

  assign sector_bad = stream_trailer[9:5] != 5'd0;
  assign corrected_sum = {1'b0, corrected_bytes} + {7'd0, stream_corrected};

  // Counters of streamed sectors and overruns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sectors_streamed <= 16'd0;
      sectors_bad <= 16'd0;
      corrected_bytes <= 16'd0;
      last_trailer <= 16'd0;
      overruns <= 16'd0;
      stream_finished <= 1'b0;
    end else begin
      // Count a burst in the cycle after it ends, while the record copy still holds its sector
      stream_finished <= stream_done;
      if (stream_finished) begin
        sectors_streamed <= sectors_streamed + 16'd1;
        last_trailer <= stream_trailer;
        corrected_bytes <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
        if (sector_bad) begin
          sectors_bad <= sectors_bad + 16'd1;
        end
      end

      if (receive_overrun && overruns != 16'hffff) begin
        overruns <= overruns + 16'd1;
      end
    end
  end

  // Worst interval between group starts of one sector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_interval <= 16'd0;
      group_seen <= 1'b0;
      group_cycles_max <= 16'd0;
    end else begin
      if (group_start) begin
        if (group_seen && group_interval > group_cycles_max) begin
          group_cycles_max <= group_interval;
        end
        group_seen <= 1'b1;
        group_interval <= 16'd1;
      end else begin
        if (sector_begin) begin
          group_seen <= 1'b0;
        end
        if (group_interval != 16'hffff) begin
          group_interval <= group_interval + 16'd1;
        end
      end
    end
  end

  // Pending interrupts: an event beats a clear in the same cycle
  assign irq_event = {receive_overrun, stream_done & sector_bad, stream_done};
  assign irq_cleared = irq_clear ? irq_clear_mask : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending <= 3'b000;
    end else begin
      irq_pending <= (irq_pending & ~irq_cleared) | irq_event;
    end
  end

endmodule
