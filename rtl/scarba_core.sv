// Decoder core
module scarba_core #(
  parameter int CHIEN_LANES = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rd_clk,
  input  logic [5:0]  rd_data,
  input  logic        rd_lock,
  input  logic        rd_defect,
  output logic        rd_gate,
  output logic        rd_acq,
  output logic        rd_sector,
  output logic        ob_clk,
  output logic [15:0] ob_data,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Clocks and resets
  logic read_clk;
  logic spi_clk;
  logic read_reset_request_n;
  logic core_reset_request_n;
  logic read_rst_n;
  logic core_rst_n;

  // Read configuration and status
  logic        cfg_read_enable;
  logic [5:0]  cfg_mark_threshold;
  logic [15:0] cfg_sector_period;
  logic [3:0]  cfg_window;
  logic [3:0]  cfg_coast_limit;
  logic        status_track;
  logic        status_coasted;
  logic [3:0]  status_miss_count;
  logic [15:0] count_sectors_read;
  logic [15:0] count_marks_missed;
  logic [31:0] last_id;
  logic [15:0] count_dropped;

  // Packer to rd_fifo
  logic        packer_write;
  logic [1:0]  packer_kind;
  logic [31:0] packer_data;

  // rd_fifo to buffer_ctl
  logic        fifo_valid;
  logic [1:0]  fifo_kind;
  logic [31:0] fifo_data;
  logic        fifo_pop;

  // Sector events
  logic        receive_start;
  logic        receive_end;
  logic        receive_cut;
  logic        receive_overrun;
  logic [1:0]  start_buffer;
  logic [1:0]  close_buffer;
  logic        decode_start;
  logic [1:0]  decode_buffer;

  // Syndrome input
  logic        word_valid;
  logic [2:0]  word_group;
  logic [6:0]  word_block;
  logic [31:0] word_data;
  logic        group_accept;

  // Syndromes to the solver
  logic         syndrome_valid;
  logic [2:0]   syndrome_group;
  logic [1:0]   syndrome_lane;
  logic [127:0] syndrome_values;
  logic         syndrome_release;
  logic         syndrome_idle;

  // Solver
  logic         sector_begin;
  logic [119:0] erasure_map;
  logic [6:0]   erasure_count;
  logic         group_start;
  logic         solution_valid;
  logic [2:0]   solution_group;
  logic [1:0]   solution_lane;
  logic [135:0] solution_lambda;
  logic [127:0] solution_omega;
  logic [4:0]   solution_degree;
  logic         solution_fail;
  logic         solution_take;
  logic         solver_idle;

  // Chien search and Forney results
  logic        list_ready;
  logic        corr_valid;
  logic [2:0]  corr_group;
  logic [1:0]  corr_lane;
  logic [6:0]  corr_block;
  logic [7:0]  corr_value;
  logic        cw_done;
  logic        cw_uncorrectable;
  logic [4:0]  cw_root_count;
  logic        rs_idle;

  // Corrector port
  logic        correct_busy;
  logic        correct_request;
  logic        correct_write;
  logic [9:0]  correct_word;
  logic [1:0]  correct_lane;
  logic [7:0]  correct_byte;
  logic [31:0] correct_read_data;

  // Streamer port
  logic        stream_ready;
  logic [1:0]  stream_buffer;
  logic        stream_start;
  logic        stream_done;
  logic        stream_read;
  logic [9:0]  stream_word;
  logic [31:0] stream_read_data;
  logic [15:0] stream_header;
  logic [15:0] stream_trailer;

  // Core status
  logic [15:0] sectors_streamed;
  logic [15:0] sectors_bad;
  logic [15:0] corrected_bytes;
  logic [15:0] last_trailer;
  logic [15:0] group_cycles_max;
  logic [15:0] overruns;
  logic        irq_clear;
  logic [2:0]  irq_clear_mask;
  logic [2:0]  irq_pending;

  // Tie the scan outputs until the flow stitches the chains
  assign scan_out = 4'b0000;

  // Take core_clk on the read and SPI clocks in test mode
  clock_mux u_rd_clock_mux (
    .functional_clk (rd_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (read_clk)
  );

  clock_mux u_spi_clock_mux (
    .functional_clk (spi_sck),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (spi_clk)
  );

  // Release the read and core domains
  reset_synchronizer u_rd_reset_sync (
    .clk         (read_clk),
    .async_rst_n (read_reset_request_n),
    .test_mode   (test_mode),
    .rst_n       (read_rst_n)
  );

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_reset_request_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // SPI registers and crossings
  spi_regs u_spi_regs (
    .spi_clk              (spi_clk),
    .rd_clk               (read_clk),
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .rd_rst_n             (read_rst_n),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .rd_reset_request_n   (read_reset_request_n),
    .core_reset_request_n (core_reset_request_n),
    .spi_csn              (spi_csn),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .cfg_read_enable      (cfg_read_enable),
    .cfg_mark_threshold   (cfg_mark_threshold),
    .cfg_sector_period    (cfg_sector_period),
    .cfg_window           (cfg_window),
    .cfg_coast_limit      (cfg_coast_limit),
    .status_track         (status_track),
    .status_coasted       (status_coasted),
    .status_lock          (rd_lock),
    .status_miss_count    (status_miss_count),
    .count_sectors_read   (count_sectors_read),
    .count_marks_missed   (count_marks_missed),
    .last_id              (last_id),
    .count_dropped        (count_dropped),
    .sectors_streamed     (sectors_streamed),
    .sectors_bad          (sectors_bad),
    .corrected_bytes      (corrected_bytes),
    .last_trailer         (last_trailer),
    .group_cycles_max     (group_cycles_max),
    .overruns             (overruns),
    .irq_pending          (irq_pending),
    .irq_clear            (irq_clear),
    .irq_clear_mask       (irq_clear_mask),
    .irq                  (irq)
  );

  // Read path
  read_path u_read_path (
    .clk                (read_clk),
    .rst_n              (read_rst_n),
    .rd_data            (rd_data),
    .rd_lock            (rd_lock),
    .rd_defect          (rd_defect),
    .rd_gate            (rd_gate),
    .rd_acq             (rd_acq),
    .rd_sector          (rd_sector),
    .cfg_read_enable    (cfg_read_enable),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_sector_period  (cfg_sector_period),
    .cfg_window         (cfg_window),
    .cfg_coast_limit    (cfg_coast_limit),
    .fifo_write         (packer_write),
    .fifo_kind          (packer_kind),
    .fifo_data          (packer_data),
    .status_track       (status_track),
    .status_coasted     (status_coasted),
    .status_miss_count  (status_miss_count),
    .count_sectors_read (count_sectors_read),
    .count_marks_missed (count_marks_missed),
    .last_id            (last_id)
  );

  // Crossing to the core
  rd_fifo u_rd_fifo (
    .wr_clk        (read_clk),
    .wr_rst_n      (read_rst_n),
    .fifo_write    (packer_write),
    .write_kind    (packer_kind),
    .write_data    (packer_data),
    .count_dropped (count_dropped),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_kind     (fifo_kind),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .test_mode     (test_mode),
    .test_enable   (scan_en)
  );

  // Sector buffers
  buffer_ctl u_buffer_ctl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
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

  // Syndromes
  syndrome u_syndrome (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .word_valid       (word_valid),
    .word_group       (word_group),
    .word_block       (word_block),
    .word_data        (word_data),
    .group_accept     (group_accept),
    .syndrome_valid   (syndrome_valid),
    .syndrome_group   (syndrome_group),
    .syndrome_lane    (syndrome_lane),
    .syndrome_values  (syndrome_values),
    .syndrome_release (syndrome_release),
    .idle             (syndrome_idle)
  );

  // Error locator and evaluator
  bm_solver u_bm_solver (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .sector_begin     (sector_begin),
    .erasure_map      (erasure_map),
    .erasure_count    (erasure_count),
    .syndrome_valid   (syndrome_valid),
    .syndrome_group   (syndrome_group),
    .syndrome_lane    (syndrome_lane),
    .syndrome_values  (syndrome_values),
    .syndrome_release (syndrome_release),
    .syndrome_idle    (syndrome_idle),
    .group_start      (group_start),
    .solution_valid   (solution_valid),
    .solution_group   (solution_group),
    .solution_lane    (solution_lane),
    .solution_lambda  (solution_lambda),
    .solution_omega   (solution_omega),
    .solution_degree  (solution_degree),
    .solution_fail    (solution_fail),
    .solution_take    (solution_take),
    .idle             (solver_idle)
  );

  // Error positions and values
  chien_forney #(
    .CHIEN_LANES (CHIEN_LANES)
  ) u_chien_forney (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .solution_valid   (solution_valid),
    .solution_group   (solution_group),
    .solution_lane    (solution_lane),
    .solution_lambda  (solution_lambda),
    .solution_omega   (solution_omega),
    .solution_degree  (solution_degree),
    .solution_fail    (solution_fail),
    .solution_take    (solution_take),
    .solver_idle      (solver_idle),
    .list_ready       (list_ready),
    .corr_valid       (corr_valid),
    .corr_group       (corr_group),
    .corr_lane        (corr_lane),
    .corr_block       (corr_block),
    .corr_value       (corr_value),
    .cw_done          (cw_done),
    .cw_group         (),
    .cw_lane          (),
    .cw_uncorrectable (cw_uncorrectable),
    .cw_root_count    (cw_root_count),
    .idle             (rs_idle)
  );

  // Corrections in place
  corrector u_corrector (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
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

  // Sector status and interrupts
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

  // Output bus
  ob_streamer u_ob_streamer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .test_enable      (scan_en),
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

endmodule
