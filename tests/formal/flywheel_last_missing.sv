// Sector flywheel that leaves CONFIRM at the third AM window
module flywheel_last_missing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mark_found,
  input  logic [2:0]  mark_align,
  input  logic        cfg_read_enable,
  input  logic [15:0] cfg_sector_period,
  input  logic [3:0]  cfg_window,
  input  logic [3:0]  cfg_coast_limit,
  input  logic        am_found,
  input  logic        path_busy,
  input  logic        am_last_missing,
  output logic        start_now,
  output logic        start_now_coasted,
  output logic        start_now_late,
  output logic        start_pulse,
  output logic        start_coasted,
  output logic [3:0]  start_lateness,
  output logic [2:0]  start_align,
  output logic        start_cancel,
  output logic        status_track,
  output logic        status_coasted,
  output logic [3:0]  status_miss_count,
  output logic [15:0] count_sectors_read,
  output logic [15:0] count_marks_missed
);

  // A coasted sector is placed as if its mark ended at bit 2 of its cycle
  localparam logic [2:0] COAST_ALIGN = 3'd2;

  logic               confirm;
  logic signed [16:0] until_prediction;
  logic signed [16:0] window;
  logic signed [16:0] late;
  logic               window_open;
  logic               window_closed;
  logic               found_start;
  logic               coast_due;
  logic               coast_start;
  logic               give_up;
  logic               coast_pending;
  logic               provisional_start;
  logic               direct_coast;
  logic               cancel;

  // A mark ending in bit 5 starts its sector one cycle later than the others
  assign late = {16'd0, mark_align == 3'd5};
  assign window = {13'd0, cfg_window};

  // Compare the mark's first-bit cycle with the prediction
  assign window_open = until_prediction >= late - window && until_prediction <= late + window;
  assign window_closed = until_prediction <= -window;

  // Decide this cycle's sector start
  assign found_start = cfg_read_enable && mark_found && (!status_track || window_open);
  assign coast_due = cfg_read_enable && status_track && window_closed && !found_start;
  assign coast_start = coast_due && status_miss_count < cfg_coast_limit;
  assign give_up = coast_due && !(status_miss_count < cfg_coast_limit);

  // Start a coasted sector in the read path at the prediction itself, or as soon as the read path is free
  // of the sector before, so that its first AM window lies ahead even when the flywheel window is wide. A
  // mark found in the window replaces it, and a window that closes without a coast drops it.
  assign provisional_start = cfg_read_enable && status_track && !coast_pending && !found_start && !path_busy &&
                             until_prediction <= 17'sd0 && !window_closed;
  assign direct_coast = coast_start && !coast_pending;
  assign cancel = coast_pending && (!cfg_read_enable || give_up);

  assign start_now = found_start || coast_start;
  assign start_now_coasted = coast_start;
  assign start_now_late = mark_align == 3'd5 && !coast_start;

  // Track the prediction and the misses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_track <= 1'b0;
      confirm <= 1'b0;
      coast_pending <= 1'b0;
      status_coasted <= 1'b0;
      status_miss_count <= '0;
      until_prediction <= '0;
      count_sectors_read <= '0;
      count_marks_missed <= '0;
    end else begin
      if (found_start || coast_start || cancel) begin
        coast_pending <= 1'b0;
      end else if (provisional_start) begin
        coast_pending <= 1'b1;
      end

      if (!cfg_read_enable || give_up) begin
        status_track <= 1'b0;
        confirm <= 1'b0;
      end else if (found_start) begin
        // A mark found outside TRACK waits in CONFIRM for an AM of its sector
        confirm <= !status_track;
        status_coasted <= 1'b0;
        status_miss_count <= '0;
        until_prediction <= $signed({1'b0, cfg_sector_period}) - 17'sd1 + late;
        count_sectors_read <= count_sectors_read + 16'd1;
      end else if (coast_start) begin
        status_coasted <= 1'b1;
        status_miss_count <= status_miss_count + 4'd1;
        until_prediction <= $signed({1'b0, cfg_sector_period}) - window - 17'sd1;
        count_sectors_read <= count_sectors_read + 16'd1;
        count_marks_missed <= count_marks_missed + 16'd1;
      end else begin
        // Judge the sector by its AMs, which the start above outranks in the same cycle. The third window
        // closing with no find means that none of the three was found, because a found one ends CONFIRM.
        if (confirm && am_found) begin
          status_track <= 1'b1;
          confirm <= 1'b0;
        end else if (confirm && am_last_missing) begin
          confirm <= 1'b0;
        end

        // Count CONFIRM cycles too, so the first prediction matches a direct move to TRACK
        if (status_track || confirm) begin
          until_prediction <= until_prediction - 17'sd1;
        end
      end
    end
  end

  // Hand the start to the data path one cycle later, with the cycles that it comes after the prediction. A
  // coast whose read path stays busy, or whose prediction passed before TRACK, starts at the window close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      start_coasted <= 1'b0;
      start_lateness <= '0;
      start_align <= '0;
      start_cancel <= 1'b0;
    end else begin
      start_pulse <= found_start || provisional_start || direct_coast;
      start_coasted <= provisional_start || direct_coast;
      start_lateness <= provisional_start ? 4'(-until_prediction) : direct_coast ? cfg_window : 4'd0;
      start_align <= found_start ? mark_align : COAST_ALIGN;
      start_cancel <= cancel;
    end
  end

endmodule
