// rd_fifo reset crossing monitor

module rd_fifo_reset_monitor (
  input logic       read_clock,
  input logic       read_reset_n,
  input logic       core_clock,
  input logic       core_reset_n,
  input logic       output_valid,
  input logic [3:0] read_pointer,
  input logic [3:0] read_gray,
  input logic       write_open,
  input logic [3:0] write_pointer,
  input logic [3:0] write_gray,
  input logic [3:0] read_gray_synced
);
  import scarba_model_pkg::*;

  realtime core_rise = -1.0;
  realtime read_rise = -1.0;
  realtime valid_change = -1.0;
  logic valid_before = 0;
  logic valid_now = 0;
  realtime open_change = -1.0;
  logic open_before = 0;
  logic open_now = 0;

  initial fifo_monitors++;

  always @(posedge core_clock)
    core_rise = $realtime;

  always @(posedge read_clock)
    read_rise = $realtime;

  // Remember the flag from before a change in this time step, for the coverage counts below
  always @(output_valid) begin
    valid_before = valid_now;
    valid_now = output_valid;
    valid_change = $realtime;
  end

  always @(write_open) begin
    open_before = open_now;
    open_now = write_open;
    open_change = $realtime;
  end

  // Core side: only the core's own reset may act between core_clk edges
  always @(output_valid)
    if (fifo_watch && core_reset_n === 1'b1 && $realtime != core_rise)
      fifo_error(0, $sformatf("fifo_valid changes to %b between core_clk edges (read reset %b)", output_valid,
                              read_reset_n));

  always @(read_pointer or read_gray)
    if (fifo_watch && core_reset_n === 1'b1 && $realtime != core_rise)
      fifo_error(1, $sformatf("read pointer changes to %0d between core_clk edges (read reset %b)", read_pointer,
                              read_reset_n));

  // Write side: only the read domain's own reset may act between rd_clk edges
  always @(write_open or write_pointer or write_gray or read_gray_synced)
    if (fifo_watch && read_reset_n === 1'b1 && $realtime != read_rise)
      fifo_error(2, $sformatf("write_open %b, write pointer %0d change between rd_clk edges (core reset %b)",
                              write_open, write_pointer, core_reset_n));

  // Count the resets that meet a word on either side
  always @(negedge read_reset_n)
    if (fifo_watch) begin
      fifo_read_resets++;
      if ((valid_change == $realtime) ? valid_before : valid_now)
        fifo_read_resets_valid++;
    end

  always @(negedge core_reset_n)
    if (fifo_watch) begin
      fifo_core_resets++;
      if ((open_change == $realtime) ? open_before : open_now)
        fifo_core_resets_open++;
    end

endmodule

// The names inside rd_fifo that the monitor follows, all of them here
bind rd_fifo rd_fifo_reset_monitor u_reset_monitor (
  .read_clock       (wr_clk),
  .read_reset_n     (wr_rst_n),
  .core_clock       (core_clk),
  .core_reset_n     (core_rst_n),
  .output_valid     (fifo_valid),
  .read_pointer     (read_pointer),
  .read_gray        (read_gray),
  .write_open       (!write_held),
  .write_pointer    (write_pointer),
  .write_gray       (write_gray),
  .read_gray_synced (read_gray_synced)
);
