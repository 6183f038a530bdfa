// Decoder datapath for unit timing
module rs_datapath #(
  parameter int CHIEN_LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic word_valid,
  input  logic [2:0] word_group,
  input  logic [6:0] word_block,
  input  logic [31:0] word_data,
  output logic group_accept,
  input  logic sector_begin,
  input  logic [119:0] erasure_map,
  input  logic [6:0] erasure_count,
  output logic group_start,
  input  logic list_ready,
  output logic corr_valid,
  output logic [2:0] corr_group,
  output logic [1:0] corr_lane,
  output logic [6:0] corr_block,
  output logic [7:0] corr_value,
  output logic cw_done,
  output logic [2:0] cw_group,
  output logic [1:0] cw_lane,
  output logic cw_uncorrectable,
  output logic [4:0] cw_root_count,
  output logic idle
);

  logic syndrome_valid;
  logic [2:0] syndrome_group;
  logic [1:0] syndrome_lane;
  logic [127:0] syndrome_values;
  logic syndrome_release;
  logic syndrome_idle;
  logic solution_valid;
  logic [2:0] solution_group;
  logic [1:0] solution_lane;
  logic [135:0] solution_lambda;
  logic [127:0] solution_omega;
  logic [4:0] solution_degree;
  logic solution_fail;
  logic solution_take;
  logic solver_idle;

  syndrome u_syndrome (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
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

  bm_solver u_bm_solver (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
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

  chien_forney #(
    .CHIEN_LANES (CHIEN_LANES)
  ) u_chien_forney (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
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
    .cw_group         (cw_group),
    .cw_lane          (cw_lane),
    .cw_uncorrectable (cw_uncorrectable),
    .cw_root_count    (cw_root_count),
    .idle             (idle)
  );

endmodule
