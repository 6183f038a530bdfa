// Read-channel to core FIFO
module rd_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        fifo_write,
  input  logic [1:0]  write_kind,
  input  logic [31:0] write_data,
  output logic [15:0] count_dropped,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        fifo_valid,
  output logic [1:0]  fifo_kind,
  output logic [31:0] fifo_data,
  input  logic        fifo_pop,
  input  logic        test_mode,
  input  logic        test_enable
);

  logic        write_held;
  logic        write_hold;
  logic        read_ready;
  logic        read_ready_synced;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic        full;
  logic        accept;
  logic        read_hold;
  logic        write_held_synced;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_crossed;
  logic [3:0]  write_gray_synced;
  logic [3:0]  read_gray_next;
  logic        head_ready;
  logic        next_ready;
  logic        read_advance;
  logic        output_load;
  logic        output_clk;
  logic [7:0]  read_select;
  logic [7:0]  load_select;
  logic [33:0] read_word;
  logic [33:0] entry_word [8];

  // Write side

  // Hold the write side while the read side is not ready
  // Each side is reset by its own domain alone and sees the other side's reset only through a synchronizer in
  // its own clock, so that its registers change on its own clock edges. Test mode leaves rst_n in sole control.
  synchronizer #(
    .WIDTH (1)
  ) u_read_ready_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (read_ready),
    .data_out (read_ready_synced)
  );

  assign write_hold = ~read_ready_synced & ~test_mode;

  synchronizer #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign accept = fifo_write & ~write_held & ~full;
  assign write_pointer_next = write_pointer + 4'd1;

  // Advance the write pointer
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_held <= 1'b1;
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_hold) begin
      write_held <= 1'b1;
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_held <= 1'b0;
      if (accept) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // Count words refused while full or held
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      count_dropped <= 16'd0;
    end else if (fifo_write && !accept && count_dropped != 16'hffff) begin
      count_dropped <= count_dropped + 16'd1;
    end
  end

  // Storage, one clock gate per entry
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [33:0] word;

    clock_gate u_clock_gate (
      .clk         (wr_clk),
      .enable      (accept && write_pointer[2:0] == i),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {write_kind, write_data};
    end

    assign entry_word[i] = word;
  end

  // Read side

  // Become ready once the write side has been seen held after a core reset
  synchronizer #(
    .WIDTH (1)
  ) u_write_held_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (write_held),
    .data_out (write_held_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ready <= 1'b0;
    end else if (write_held_synced) begin
      read_ready <= 1'b1;
    end
  end

  assign read_hold = (~read_ready | write_held_synced) & ~test_mode;

  // Cross the write pointer
  // The extra stage makes a write side reset reach read_hold no later than its pointer's jump to zero, which can
  // arrive torn. The read side therefore never loads a word on a pointer taken across that jump.
  synchronizer #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_crossed)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_synced <= 4'd0;
    end else begin
      write_gray_synced <= write_gray_crossed;
    end
  end

  assign read_pointer_next = read_pointer + 4'd1;
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);
  assign head_ready = (read_gray != write_gray_synced);
  assign next_ready = (read_gray_next != write_gray_synced);
  assign read_advance = fifo_pop & fifo_valid;

  // Copy the head entry into the output register; a pop frees its slot and brings the next entry
  assign output_load = ~read_hold & (read_advance ? next_ready : (~fifo_valid & head_ready));
  assign load_select = read_advance ? {read_select[6:0], read_select[7]} : read_select;

  // Select the entry by a one-hot copy of the read pointer to keep each select at 34 loads
  always_comb begin
    read_word = 34'd0;
    for (int i = 0; i < 8; i++) begin
      read_word = read_word | (entry_word[i] & {34{load_select[i]}});
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      read_select <= 8'd1;
      fifo_valid <= 1'b0;
    end else if (read_hold) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      read_select <= 8'd1;
      fifo_valid <= 1'b0;
    end else begin
      if (read_advance) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_gray_next;
        read_select <= {read_select[6:0], read_select[7]};
      end

      if (output_load) begin
        fifo_valid <= 1'b1;
      end else if (read_advance) begin
        fifo_valid <= 1'b0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {fifo_kind, fifo_data} <= read_word;
  end

endmodule
