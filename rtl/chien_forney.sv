// Chien search and Forney evaluator
module chien_forney #(
  parameter int CHIEN_LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic solution_valid,
  input  logic [2:0] solution_group,
  input  logic [1:0] solution_lane,
  input  logic [135:0] solution_lambda,
  input  logic [127:0] solution_omega,
  input  logic [4:0] solution_degree,
  input  logic solution_fail,
  output logic solution_take,
  input  logic solver_idle,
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

  localparam int LANES = CHIEN_LANES;
  localparam int INDEX_WIDTH = $clog2(LANES);
  localparam int FIRST_EXPONENT = 136;

  // Codeword waiting to start and codeword in the pipeline
  logic loaded;
  logic [2:0] loaded_group;
  logic [1:0] loaded_lane;
  logic [4:0] loaded_degree;
  logic loaded_fail;
  logic searching;
  logic draining;
  logic [2:0] active_group;
  logic [1:0] active_lane;
  logic [4:0] active_degree;
  logic active_fail;
  logic [4:0] root_count;
  logic start;
  logic advance;
  logic stall;
  logic loaded_next;
  logic searching_next;
  logic search_clk;
  logic capture_clk;

  // Evaluation registers, term j of Lambda and Omega at the current base
  logic [7:0] lambda_term [17];
  logic [7:0] omega_term [16];
  logic [6:0] base_block;
  logic last_step;

  // Per-lane evaluation
  logic [LANES-1:0] lane_root;
  logic [7:0] lane_omega [LANES];
  logic [7:0] lane_odd [LANES];

  // Stage registers
  logic a_valid;
  logic a_last;
  logic [LANES-1:0] a_roots;
  logic [7:0] a_omega [LANES];
  logic [7:0] a_odd [LANES];
  logic [6:0] a_base;
  logic [LANES-1:0] emitted;
  logic b_root;
  logic b_last;
  logic [7:0] b_omega;
  logic [7:0] b_odd;
  logic [6:0] b_block;
  logic c_root;
  logic c_last;
  logic [7:0] c_omega;
  logic [7:0] c_inverse;
  logic [6:0] c_block;
  logic d_last;
  logic [7:0] odd_inverse;
  logic [7:0] error_value;

  // Take the next codeword as soon as the evaluation registers are free, but
  // start its search only in the cycle after the previous cw_done, so the
  // corrector never has two codewords claiming lists at once
  assign solution_take = solution_valid && !loaded && !searching;
  assign start = loaded && !searching && !draining && list_ready;
  assign advance = (start || searching) && !stall;
  assign last_step = (8'(base_block) + 8'(LANES) >= 8'd120);

  // Sequence load, search and drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      loaded_group <= 3'd0;
      loaded_lane <= 2'd0;
      loaded_degree <= 5'd0;
      loaded_fail <= 1'b0;
      searching <= 1'b0;
      draining <= 1'b0;
      active_group <= 3'd0;
      active_lane <= 2'd0;
      active_degree <= 5'd0;
      active_fail <= 1'b0;
      base_block <= 7'd0;
    end else begin
      loaded <= loaded_next;
      searching <= searching_next;
      if (solution_take) begin
        loaded_group <= solution_group;
        loaded_lane <= solution_lane;
        loaded_degree <= solution_degree;
        loaded_fail <= solution_fail;
        base_block <= 7'd0;
      end
      if (start) begin
        draining <= 1'b1;
        active_group <= loaded_group;
        active_lane <= loaded_lane;
        active_degree <= loaded_degree;
        active_fail <= loaded_fail;
      end else if (cw_done) begin
        draining <= 1'b0;
      end
      if (advance) begin
        base_block <= base_block + 7'(LANES);
      end
    end
  end

  // Scale to the first position on load, step by LANES positions after
  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (solution_take || advance),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  // Select the load from registers that say the evaluation registers are free, one copy for
  // each term, rather than from solution_take, which would drive all 264 multiplexers
  assign loaded_next = solution_take || (loaded && !start);
  assign searching_next = advance ? !last_step : searching;

  for (genvar j = 0; j < 17; j++) begin : g_term
    localparam logic [63:0] START_MATRIX = gf_pkg::scale_matrix(gf_pkg::gf_power(FIRST_EXPONENT * j));
    localparam logic [63:0] STEP_MATRIX = gf_pkg::scale_matrix(gf_pkg::gf_power(LANES * j));
    logic term_load;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term_load <= 1'b1;
      end else begin
        term_load <= !loaded_next && !searching_next;
      end
    end

    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        lambda_term[j] <= 8'd0;
      end else if (term_load) begin
        lambda_term[j] <= gf_pkg::gf_scale(solution_lambda[8*j +: 8], START_MATRIX);
      end else begin
        lambda_term[j] <= gf_pkg::gf_scale(lambda_term[j], STEP_MATRIX);
      end
    end

    if (j < 16) begin : g_omega
      always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
          omega_term[j] <= 8'd0;
        end else if (term_load) begin
          omega_term[j] <= gf_pkg::gf_scale(solution_omega[8*j +: 8], START_MATRIX);
        end else begin
          omega_term[j] <= gf_pkg::gf_scale(omega_term[j], STEP_MATRIX);
        end
      end
    end
  end

  // Evaluate Lambda, its odd part and Omega at each lane's position
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0] lambda_scaled [17];
    logic [7:0] omega_scaled [16];
    logic [7:0] even_sum;
    logic [7:0] odd_sum;
    logic [7:0] omega_sum;

    for (genvar j = 0; j < 17; j++) begin : g_scale
      localparam logic [63:0] MATRIX = gf_pkg::scale_matrix(gf_pkg::gf_power(l * j));
      assign lambda_scaled[j] = gf_pkg::gf_scale(lambda_term[j], MATRIX);
      if (j < 16) begin : g_omega
        assign omega_scaled[j] = gf_pkg::gf_scale(omega_term[j], MATRIX);
      end
    end

    // Add the terms of each bit in balanced trees
    for (genvar b = 0; b < 8; b++) begin : g_bit
      logic [8:0] even_terms;
      logic [7:0] odd_terms;
      logic [15:0] omega_terms;

      for (genvar j = 0; j < 17; j++) begin : g_term
        if (j % 2 == 0) begin : g_even
          assign even_terms[j/2] = lambda_scaled[j][b];
        end else begin : g_odd
          assign odd_terms[j/2] = lambda_scaled[j][b];
        end
        if (j < 16) begin : g_omega
          assign omega_terms[j] = omega_scaled[j][b];
        end
      end

      assign even_sum[b] = ^even_terms;
      assign odd_sum[b] = ^odd_terms;
      assign omega_sum[b] = ^omega_terms;
    end

    assign lane_root[l] = (even_sum == odd_sum) && (8'(base_block) + 8'(l) < 8'd120);
    assign lane_omega[l] = omega_sum;
    assign lane_odd[l] = odd_sum;
  end

  // Capture the lane results
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_last <= 1'b0;
      a_roots <= '0;
      a_base <= 7'd0;
      for (int l = 0; l < LANES; l++) begin
        a_omega[l] <= 8'd0;
        a_odd[l] <= 8'd0;
      end
    end else begin
      a_last <= last_step;
      a_roots <= lane_root;
      a_base <= base_block;
      for (int l = 0; l < LANES; l++) begin
        a_omega[l] <= lane_omega[l];
        a_odd[l] <= lane_odd[l];
      end
    end
  end

  // Pick the lowest root not yet sent, stalling while more remain
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] lower_remaining;
  logic [LANES-1:0] select_mask;
  logic [INDEX_WIDTH-1:0] select_index;
  logic [7:0] select_omega;
  logic [7:0] select_odd;
  logic more_roots;

  assign remaining = a_roots & ~emitted;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    if (l == 0) begin : g_first
      assign lower_remaining[l] = 1'b0;
    end else begin : g_later
      assign lower_remaining[l] = |remaining[l-1:0];
    end
  end

  assign select_mask = remaining & ~lower_remaining;
  assign more_roots = |(remaining & lower_remaining);
  assign stall = a_valid && more_roots;

  // Select with the one-hot mask, since a binary index would drive every multiplexer level
  always_comb begin
    select_index = '0;
    select_omega = 8'd0;
    select_odd = 8'd0;
    for (int l = 0; l < LANES; l++) begin
      select_index = select_index | (select_mask[l] ? INDEX_WIDTH'(l) : '0);
      select_omega = select_omega | (select_mask[l] ? a_omega[l] : 8'd0);
      select_odd = select_odd | (select_mask[l] ? a_odd[l] : 8'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      emitted <= '0;
      b_root <= 1'b0;
      b_last <= 1'b0;
      b_omega <= 8'd0;
      b_odd <= 8'd0;
      b_block <= 7'd0;
      root_count <= 5'd0;
    end else begin
      if (!stall) begin
        a_valid <= advance;
      end
      emitted <= stall ? (emitted | select_mask) : '0;
      b_root <= a_valid && (remaining != '0);
      b_last <= a_valid && a_last && !more_roots;
      b_omega <= select_omega;
      b_odd <= select_odd;
      b_block <= a_base + 7'(select_index);
      if (start) begin
        root_count <= 5'd0;
      end else if (a_valid && remaining != '0) begin
        root_count <= root_count + 5'd1;
      end
    end
  end

  // Invert the derivative term
  gf_inverse u_inverse (
    .value   (b_odd),
    .inverse (odd_inverse)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_root <= 1'b0;
      c_last <= 1'b0;
      c_omega <= 8'd0;
      c_inverse <= 8'd0;
      c_block <= 7'd0;
    end else begin
      c_root <= b_root;
      c_last <= b_last;
      c_omega <= b_omega;
      c_inverse <= odd_inverse;
      c_block <= b_block;
    end
  end

  // Form the error value
  gf_multiplier u_value_multiplier (
    .a       (c_omega),
    .b       (c_inverse),
    .product (error_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_block <= 7'd0;
      corr_value <= 8'd0;
      d_last <= 1'b0;
      cw_done <= 1'b0;
    end else begin
      corr_valid <= c_root;
      corr_block <= c_block;
      corr_value <= error_value;
      d_last <= c_last;
      cw_done <= d_last;
    end
  end

  assign corr_group = active_group;
  assign corr_lane = active_lane;
  assign cw_group = active_group;
  assign cw_lane = active_lane;
  assign cw_root_count = root_count;
  assign cw_uncorrectable = active_fail || (root_count != active_degree);
  assign idle = !loaded && !searching && !draining && solver_idle;

endmodule
