// Read path equivalence miter
module read_path_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [5:0]  rd_data,
  input logic        rd_lock,
  input logic        rd_defect,
  input logic        cfg_read_enable,
  input logic [5:0]  cfg_mark_threshold,
  input logic [15:0] cfg_sector_period,
  input logic [3:0]  cfg_window,
  input logic [3:0]  cfg_coast_limit
);

  logic        reference_rd_gate;
  logic        reference_rd_acq;
  logic        reference_rd_sector;
  logic        reference_fifo_write;
  logic [1:0]  reference_fifo_kind;
  logic [31:0] reference_fifo_data;
  logic        reference_status_track;
  logic        reference_status_coasted;
  logic [3:0]  reference_status_miss_count;
  logic [15:0] reference_count_sectors_read;
  logic [15:0] reference_count_marks_missed;
  logic [31:0] reference_last_id;

  logic        revised_rd_gate;
  logic        revised_rd_acq;
  logic        revised_rd_sector;
  logic        revised_fifo_write;
  logic [1:0]  revised_fifo_kind;
  logic [31:0] revised_fifo_data;
  logic        revised_status_track;
  logic        revised_status_coasted;
  logic [3:0]  revised_status_miss_count;
  logic [15:0] revised_count_sectors_read;
  logic [15:0] revised_count_marks_missed;
  logic [31:0] revised_last_id;

  logic        started;
  logic        reset_n;

  read_path_last_missing u_reference (
    .clk                (clk),
    .rst_n              (reset_n),
    .rd_data            (rd_data),
    .rd_lock            (rd_lock),
    .rd_defect          (rd_defect),
    .rd_gate            (reference_rd_gate),
    .rd_acq             (reference_rd_acq),
    .rd_sector          (reference_rd_sector),
    .cfg_read_enable    (cfg_read_enable),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_sector_period  (cfg_sector_period),
    .cfg_window         (cfg_window),
    .cfg_coast_limit    (cfg_coast_limit),
    .fifo_write         (reference_fifo_write),
    .fifo_kind          (reference_fifo_kind),
    .fifo_data          (reference_fifo_data),
    .status_track       (reference_status_track),
    .status_coasted     (reference_status_coasted),
    .status_miss_count  (reference_status_miss_count),
    .count_sectors_read (reference_count_sectors_read),
    .count_marks_missed (reference_count_marks_missed),
    .last_id            (reference_last_id)
  );

  read_path u_revised (
    .clk                (clk),
    .rst_n              (reset_n),
    .rd_data            (rd_data),
    .rd_lock            (rd_lock),
    .rd_defect          (rd_defect),
    .rd_gate            (revised_rd_gate),
    .rd_acq             (revised_rd_acq),
    .rd_sector          (revised_rd_sector),
    .cfg_read_enable    (cfg_read_enable),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_sector_period  (cfg_sector_period),
    .cfg_window         (cfg_window),
    .cfg_coast_limit    (cfg_coast_limit),
    .fifo_write         (revised_fifo_write),
    .fifo_kind          (revised_fifo_kind),
    .fifo_data          (revised_fifo_data),
    .status_track       (revised_status_track),
    .status_coasted     (revised_status_coasted),
    .status_miss_count  (revised_status_miss_count),
    .count_sectors_read (revised_count_sectors_read),
    .count_marks_missed (revised_count_marks_missed),
    .last_id            (revised_last_id)
  );

  // Hold both copies in reset for the first cycle. A register rather than an assumption holds it, so
  // the two copies start from the same constant state and the solver can share their logic.
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  // Compare every output once the pad registers without reset have been loaded
  always_comb begin
    if (started) begin
      assert (reference_rd_gate == revised_rd_gate);
      assert (reference_rd_acq == revised_rd_acq);
      assert (reference_rd_sector == revised_rd_sector);
      assert (reference_fifo_write == revised_fifo_write);
      assert (reference_fifo_kind == revised_fifo_kind);
      assert (reference_fifo_data == revised_fifo_data);
      assert (reference_status_track == revised_status_track);
      assert (reference_status_coasted == revised_status_coasted);
      assert (reference_status_miss_count == revised_status_miss_count);
      assert (reference_count_sectors_read == revised_count_sectors_read);
      assert (reference_count_marks_missed == revised_count_marks_missed);
      assert (reference_last_id == revised_last_id);
    end
  end

`ifdef STATE_LEMMAS
  // Hold every register of the two copies equal, except the flywheel's CONFIRM flag and prediction
  `define SAME(name) assert (u_reference.name == u_revised.name);

  always_comb begin
    if (started) begin
      `SAME(u_mark_search.input_data)
      `SAME(u_mark_search.input_lock)
      `SAME(u_mark_search.input_defect)
      `SAME(u_mark_search.history)
      `SAME(u_mark_search.distance)
      `SAME(u_mark_search.distance_mode)
      `SAME(u_mark_search.short_hit)
      `SAME(u_mark_search.short_hit_resync)
      `SAME(u_mark_search.distance_valid)
      `SAME(u_mark_search.fill)
      `SAME(u_mark_search.mark_found)
      `SAME(u_mark_search.mark_align)

      `SAME(u_flywheel.status_track)
      `SAME(u_flywheel.status_coasted)
      `SAME(u_flywheel.status_miss_count)
      `SAME(u_flywheel.count_sectors_read)
      `SAME(u_flywheel.count_marks_missed)
      `SAME(u_flywheel.coast_pending)
      `SAME(u_flywheel.start_pulse)
      `SAME(u_flywheel.start_coasted)
      `SAME(u_flywheel.start_lateness)
      `SAME(u_flywheel.start_align)
      `SAME(u_flywheel.start_cancel)

      `SAME(u_read_ctl.active)
      `SAME(u_read_ctl.sector_cycle)
      `SAME(u_read_ctl.vfo2_late)
      `SAME(u_read_ctl.lock_delayed)
      `SAME(u_read_ctl.rd_gate)
      `SAME(u_read_ctl.rd_acq)
      `SAME(u_read_ctl.rd_sector)

      `SAME(u_sync_detect.lock_history)
      `SAME(u_sync_detect.defect_history)
      `SAME(u_sync_detect.state)
      `SAME(u_sync_detect.copy)
      `SAME(u_sync_detect.block)
      `SAME(u_sync_detect.fails)
      `SAME(u_sync_detect.wide)
      `SAME(u_sync_detect.coasted)
      `SAME(u_sync_detect.alias_room)
      `SAME(u_sync_detect.found_ones)
      `SAME(u_sync_detect.vfo_active)
      `SAME(u_sync_detect.vfo_last_copy)
      `SAME(u_sync_detect.vfo_last)
      `SAME(u_sync_detect.vfo_ones)
      `SAME(u_sync_detect.vfo_errors)
      `SAME(u_sync_detect.expected)
      `SAME(u_sync_detect.decode_start)
      `SAME(u_sync_detect.decode_align)
      `SAME(u_sync_detect.decode_block)
      `SAME(u_sync_detect.decode_erase)
      `SAME(u_sync_detect.decode_final)
      `SAME(u_sync_detect.sector_begin)
      `SAME(u_sync_detect.sector_end)
      `SAME(u_sync_detect.end_coasted)
      `SAME(u_sync_detect.end_data_sync_missing)
      `SAME(u_sync_detect.end_cut_short)

      `SAME(u_rll_decode.bad_history)
      `SAME(u_rll_decode.active)
      `SAME(u_rll_decode.align)
      `SAME(u_rll_decode.remaining)
      `SAME(u_rll_decode.block)
      `SAME(u_rll_decode.erase)
      `SAME(u_rll_decode.final_block)
      `SAME(u_rll_decode.nibble_valid)
      `SAME(u_rll_decode.nibble)
      `SAME(u_rll_decode.nibble_block)
      `SAME(u_rll_decode.nibble_first)
      `SAME(u_rll_decode.nibble_last)
      `SAME(u_rll_decode.nibble_erased)
      `SAME(u_rll_decode.nibble_final)

      `SAME(u_id_check.clear)
      `SAME(u_id_check.crc)
      `SAME(u_id_check.position)
      `SAME(u_id_check.id)
      `SAME(u_id_check.id_valid)
      `SAME(u_id_check.good_copies)

      `SAME(u_packer.line)
      `SAME(u_packer.emit_step)
      `SAME(u_packer.emit_erased)
      `SAME(u_packer.end_pending)
      `SAME(u_packer.end_status)
      `SAME(u_packer.fifo_write)
      `SAME(u_packer.fifo_kind)
      `SAME(u_packer.fifo_data)
      `SAME(u_packer.last_id)
    end
  end

  // Bound where the CONFIRM flags and predictions of the two copies may differ
  always_comb begin
    if (started) begin
      assert (!(u_reference.u_flywheel.confirm && u_reference.u_flywheel.status_track));
      assert (!(u_revised.u_flywheel.confirm && u_revised.u_flywheel.status_track));

      // Only the copy without the exit can stay in CONFIRM, and then sync detection is past its AM
      // windows with no start pending, so no AM can be found before the next start
      assert (u_reference.u_flywheel.confirm == u_revised.u_flywheel.confirm
        || (!u_reference.u_flywheel.confirm && u_revised.u_flywheel.confirm
          && !u_reference.u_flywheel.status_track && !u_reference.u_flywheel.start_pulse
          && u_reference.u_sync_detect.state != 3'd1));

      // The predictions may differ only outside TRACK and CONFIRM of the copy with the exit, because
      // the next found mark loads both
      assert (u_reference.u_flywheel.until_prediction == u_revised.u_flywheel.until_prediction
        || (!u_reference.u_flywheel.status_track && !u_reference.u_flywheel.confirm));
    end
  end
`endif

  // Reach the exit from CONFIRM and a found mark after it
  logic exited;

  initial exited = 1'b0;

  always_ff @(posedge clk) begin
    if (u_reference.u_flywheel.confirm && u_reference.u_sync_detect.am_last_missing && cfg_read_enable && reset_n
        && !u_reference.u_flywheel.start_now) begin
      exited <= 1'b1;
    end
  end

  always_comb begin
    cover (exited);
    cover (exited && u_reference.u_flywheel.start_pulse && !u_reference.u_flywheel.start_coasted);
  end

endmodule
