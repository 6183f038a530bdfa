// Read path with the CONFIRM exit at the third AM window
module read_path_last_missing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  rd_data,
  input  logic        rd_lock,
  input  logic        rd_defect,
  output logic        rd_gate,
  output logic        rd_acq,
  output logic        rd_sector,
  input  logic        cfg_read_enable,
  input  logic [5:0]  cfg_mark_threshold,
  input  logic [15:0] cfg_sector_period,
  input  logic [3:0]  cfg_window,
  input  logic [3:0]  cfg_coast_limit,
  output logic        fifo_write,
  output logic [1:0]  fifo_kind,
  output logic [31:0] fifo_data,
  output logic        status_track,
  output logic        status_coasted,
  output logic [3:0]  status_miss_count,
  output logic [15:0] count_sectors_read,
  output logic [15:0] count_marks_missed,
  output logic [31:0] last_id
);

  logic [16:0]     stream_bits;
  logic [5:0]      cycle_bits;
  logic            input_lock;
  logic            input_defect;
  logic [5:0][5:0] distance;
  logic [1:0]      distance_mode;
  logic [1:0]      search_mode;
  logic            short_resync;
  logic [5:0]      short_hit;
  logic            short_hit_resync;
  logic            mark_found;
  logic [2:0]      mark_align;

  logic            start_now;
  logic            start_now_coasted;
  logic            start_now_late;
  logic            start_pulse;
  logic            start_coasted;
  logic [3:0]      start_lateness;
  logic            path_busy;
  logic [2:0]      start_align;
  logic            start_cancel;

  logic            stop_gate;
  logic            decode_start;
  logic [2:0]      decode_align;
  logic            decode_block;
  logic            decode_erase;
  logic            decode_final;
  logic            sector_begin;
  logic            sector_end;
  logic            end_coasted;
  logic            end_data_sync_missing;
  logic            end_cut_short;
  logic            am_found;
  logic            am_last_missing;

  logic            nibble_valid;
  logic [3:0]      nibble;
  logic            nibble_block;
  logic            nibble_first;
  logic            nibble_last;
  logic            nibble_erased;
  logic            final_done;

  logic [31:0]     id;
  logic            id_valid;
  logic [1:0]      good_copies;

  mark_search u_mark_search (
    .clk                (clk),
    .rst_n              (rst_n),
    .rd_data            (rd_data),
    .rd_lock            (rd_lock),
    .rd_defect          (rd_defect),
    .cfg_mark_threshold (cfg_mark_threshold),
    .search_mode        (search_mode),
    .short_resync       (short_resync),
    .stream_bits        (stream_bits),
    .cycle_bits         (cycle_bits),
    .input_lock         (input_lock),
    .input_defect       (input_defect),
    .distance           (distance),
    .distance_mode      (distance_mode),
    .short_hit          (short_hit),
    .short_hit_resync   (short_hit_resync),
    .mark_found         (mark_found),
    .mark_align         (mark_align)
  );

  flywheel_last_missing u_flywheel (
    .clk                (clk),
    .rst_n              (rst_n),
    .mark_found         (mark_found),
    .mark_align         (mark_align),
    .cfg_read_enable    (cfg_read_enable),
    .cfg_sector_period  (cfg_sector_period),
    .cfg_window         (cfg_window),
    .cfg_coast_limit    (cfg_coast_limit),
    .am_found           (am_found),
    .path_busy          (path_busy),
    .am_last_missing    (am_last_missing),
    .start_now          (start_now),
    .start_now_coasted  (start_now_coasted),
    .start_now_late     (start_now_late),
    .start_pulse        (start_pulse),
    .start_coasted      (start_coasted),
    .start_lateness     (start_lateness),
    .start_align        (start_align),
    .start_cancel       (start_cancel),
    .status_track       (status_track),
    .status_coasted     (status_coasted),
    .status_miss_count  (status_miss_count),
    .count_sectors_read (count_sectors_read),
    .count_marks_missed (count_marks_missed)
  );

  read_ctl u_read_ctl (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_now         (start_now),
    .start_now_coasted (start_now_coasted),
    .start_now_late    (start_now_late),
    .stop_gate         (stop_gate),
    .input_lock        (input_lock),
    .cfg_window        (cfg_window),
    .rd_gate           (rd_gate),
    .rd_acq            (rd_acq),
    .rd_sector         (rd_sector)
  );

  sync_detect_last_missing u_sync_detect (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .distance              (distance),
    .distance_mode         (distance_mode),
    .short_hit             (short_hit),
    .short_hit_resync      (short_hit_resync),
    .cycle_bits            (cycle_bits),
    .input_lock            (input_lock),
    .input_defect          (input_defect),
    .start_pulse           (start_pulse),
    .start_coasted         (start_coasted),
    .start_lateness        (start_lateness),
    .start_align           (start_align),
    .start_cancel          (start_cancel),
    .cfg_window            (cfg_window),
    .decode_final_done     (final_done),
    .search_mode           (search_mode),
    .short_resync          (short_resync),
    .stop_gate             (stop_gate),
    .decode_start          (decode_start),
    .decode_align          (decode_align),
    .decode_block          (decode_block),
    .decode_erase          (decode_erase),
    .decode_final          (decode_final),
    .sector_begin          (sector_begin),
    .sector_end            (sector_end),
    .end_coasted           (end_coasted),
    .end_data_sync_missing (end_data_sync_missing),
    .end_cut_short         (end_cut_short),
    .am_found              (am_found),
    .path_busy             (path_busy),
    .am_last_missing       (am_last_missing)
  );

  rll_decode u_rll_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_bits   (stream_bits),
    .input_lock    (input_lock),
    .input_defect  (input_defect),
    .abort         (start_pulse || start_cancel),
    .decode_start  (decode_start),
    .decode_align  (decode_align),
    .decode_block  (decode_block),
    .decode_erase  (decode_erase),
    .decode_final  (decode_final),
    .nibble_valid  (nibble_valid),
    .nibble        (nibble),
    .nibble_block  (nibble_block),
    .nibble_first  (nibble_first),
    .nibble_last   (nibble_last),
    .nibble_erased (nibble_erased),
    .final_done    (final_done)
  );

  id_check u_id_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .sector_start (start_pulse),
    .nibble_valid (nibble_valid),
    .nibble       (nibble),
    .nibble_block (nibble_block),
    .nibble_first (nibble_first),
    .nibble_last  (nibble_last),
    .id           (id),
    .id_valid     (id_valid),
    .good_copies  (good_copies)
  );

  packer u_packer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .nibble_valid          (nibble_valid),
    .nibble                (nibble),
    .nibble_block          (nibble_block),
    .nibble_last           (nibble_last),
    .nibble_erased         (nibble_erased),
    .sector_begin          (sector_begin),
    .sector_end            (sector_end),
    .end_coasted           (end_coasted),
    .end_data_sync_missing (end_data_sync_missing),
    .end_cut_short         (end_cut_short),
    .id                    (id),
    .id_valid              (id_valid),
    .good_copies           (good_copies),
    .fifo_write            (fifo_write),
    .fifo_kind             (fifo_kind),
    .fifo_data             (fifo_data),
    .last_id               (last_id)
  );

endmodule
