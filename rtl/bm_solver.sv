// Berlekamp-Massey solver
module bm_solver (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic sector_begin,
  input  logic [119:0] erasure_map,
  input  logic [6:0] erasure_count,
  input  logic syndrome_valid,
  input  logic [2:0] syndrome_group,
  output logic [1:0] syndrome_lane,
  input  logic [127:0] syndrome_values,
  output logic syndrome_release,
  input  logic syndrome_idle,
  output logic group_start,
  output logic solution_valid,
  output logic [2:0] solution_group,
  output logic [1:0] solution_lane,
  output logic [135:0] solution_lambda,
  output logic [127:0] solution_omega,
  output logic [4:0] solution_degree,
  output logic solution_fail,
  input  logic solution_take,
  output logic idle
);

  typedef enum logic [3:0] {
    WAIT,
    LOCATE,
    LOAD,
    PRESHIFT,
    DISCREPANCY,
    UPDATE,
    OMEGA,
    HANDOFF
  } state_t;

  state_t state;
  state_t state_next;
  logic [4:0] erasures;
  logic [4:0] locate_remaining;
  logic [1:0] lane;
  logic [1:0] load_lane;
  logic [2:0] group;
  logic [4:0] iteration;
  logic [4:0] omega_step;
  logic [4:0] length;
  logic [7:0] group_gamma [4];
  logic [7:0] partial_sum [2];
  logic [7:0] partial_input [2];
  logic locating;
  logic [7:0] group_delta [4];
  logic [63:0] group_powers [4];
  logic [7:0] delta;
  logic [7:0] erasure_locator [17];
  logic [7:0] lambda [17];
  logic [7:0] auxiliary [17];
  logic [7:0] window [17];
  logic [7:0] omega [16];
  logic [7:0] lambda_product [17];
  logic [7:0] auxiliary_product [17];
  logic [4:0] degree;
  logic length_allows;
  logic update_select;
  logic last_iteration;
  logic window_shift;
  logic load_edge;
  logic shift_next;
  logic discrepancy_next;
  logic [2:0] in_discrepancy;
  logic [16:0] update_cycle;
  logic [16:0] load_window;
  logic [16:0] initialize_locator;
  logic [16:0] gamma_operand;
  logic [16:0] auxiliary_operand_select;
  logic locator_clk;
  logic lambda_clk;
  logic auxiliary_clk;
  logic window_clk;
  logic omega_clk;
  logic partial_clk;
  logic pending_clk;
  logic [119:0] pending;
  logic [14:0] chunk_any;
  logic [14:0] chunk_taken;
  logic [119:0] lowest;
  logic [6:0] taken_index;
  logic found_valid;
  logic lookup_valid;
  logic locate_first;
  logic locate_initial;
  logic [7:0] locator_table [128];
  logic [7:0] locator_value;

  // Choose the next state
  assign last_iteration = (iteration == 5'd16);

  always_comb begin
    state_next = state;
    if (sector_begin) begin
      state_next = LOCATE;
    end else begin
      case (state)
        LOCATE: begin
          if (locate_remaining == 5'd0 && !found_valid && !locate_first) begin
            state_next = WAIT;
          end
        end
        WAIT: begin
          if (syndrome_valid) begin
            state_next = LOAD;
          end
        end
        LOAD: begin
          if (erasures == 5'd16) begin
            state_next = PRESHIFT;
          end else begin
            state_next = DISCREPANCY;
          end
        end
        PRESHIFT: begin
          state_next = OMEGA;
        end
        DISCREPANCY: begin
          state_next = UPDATE;
        end
        UPDATE: begin
          if (last_iteration) begin
            state_next = OMEGA;
          end else begin
            state_next = DISCREPANCY;
          end
        end
        OMEGA: begin
          if (omega_step == 5'd16) begin
            state_next = HANDOFF;
          end
        end
        HANDOFF: begin
          if (solution_take && lane == 2'd3) begin
            state_next = WAIT;
          end else if (solution_take) begin
            state_next = LOAD;
          end
        end
        default: begin
          state_next = WAIT;
        end
      endcase
    end
  end

  // Sequence locator, codewords and handoff
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      erasures <= 5'd0;
      locate_remaining <= 5'd0;
      found_valid <= 1'b0;
      lookup_valid <= 1'b0;
      locate_first <= 1'b0;
      locate_initial <= 1'b0;
      lane <= 2'd0;
      load_lane <= 2'd0;
      group <= 3'd0;
      iteration <= 5'd0;
      omega_step <= 5'd0;
      length <= 5'd0;
    end else begin
      state <= state_next;
      locate_first <= sector_begin;
      locate_initial <= locate_first;
      lookup_valid <= found_valid;
      found_valid <= (state == LOCATE) && (locate_remaining != 5'd0) && !sector_begin;
      if (sector_begin) begin
        erasures <= erasure_count[4:0];
        locate_remaining <= erasure_count[4:0];
        lane <= 2'd0;
        load_lane <= 2'd0;
      end else begin
        case (state)
          LOCATE: begin
            if (locate_remaining != 5'd0) begin
              locate_remaining <= locate_remaining - 5'd1;
            end
          end
          WAIT: begin
            if (syndrome_valid) begin
              group <= syndrome_group;
            end
          end
          LOAD: begin
            length <= erasures;
            iteration <= erasures + 5'd1;
            load_lane <= load_lane + 2'd1;
          end
          PRESHIFT: begin
            omega_step <= 5'd0;
          end
          UPDATE: begin
            if (update_select) begin
              length <= iteration + erasures - length;
            end
            iteration <= iteration + 5'd1;
            omega_step <= 5'd0;
          end
          OMEGA: begin
            omega_step <= omega_step + 5'd1;
          end
          HANDOFF: begin
            if (solution_take) begin
              lane <= lane + 2'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Load Lambda, B and the window on the edge into LOAD, as soon as the codeword is there
  assign load_edge = (state_next == LOAD);

  // Copy the datapath selects for each coefficient
  // Each copy drives 8 or 16 multiplexer inputs of its own coefficient. A single register
  // would drive over 500, so every copy is kept apart from synthesis merging. Each select
  // follows from the state alone, so that no input port reaches the 85 copies. A select only
  // has to be right in the cycles in which its registers are clocked.
  assign shift_next = (state == LOAD && erasures == 5'd16) || state == PRESHIFT || state == DISCREPANCY
                   || (state == UPDATE && last_iteration) || (state == OMEGA && omega_step != 5'd16);

  assign discrepancy_next = (state == LOAD && erasures != 5'd16) || (state == UPDATE && !last_iteration);

  // Hold the discrepancy state three times, one for each kind of copy below
  for (genvar c = 0; c < 3; c++) begin : g_discrepancy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_discrepancy[c] <= 1'b0;
      end else begin
        in_discrepancy[c] <= discrepancy_next;
      end
    end
  end

  for (genvar p = 0; p < 17; p++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_cycle[p] <= 1'b0;
        load_window[p] <= 1'b0;
        gamma_operand[p] <= 1'b0;
        auxiliary_operand_select[p] <= 1'b0;
        initialize_locator[p] <= 1'b0;
      end else begin
        update_cycle[p] <= in_discrepancy[0];
        load_window[p] <= !shift_next;
        gamma_operand[p] <= in_discrepancy[1];
        auxiliary_operand_select[p] <= in_discrepancy[2];
        initialize_locator[p] <= (state == LOCATE) && locate_first;
      end
    end
  end

  // Take the lowest pending erased block each cycle
  // Each chunk of eight blocks keeps a flag that any of its blocks is pending, so that the search
  // starts from 15 registers instead of an OR over the whole map.
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (sector_begin || state == LOCATE),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  for (genvar c = 0; c < 15; c++) begin : g_chunk
    logic searching;
    logic chunk_below;
    logic [7:0] chunk_pending;
    logic [7:0] chunk_lowest;
    logic others_pending;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        searching <= 1'b0;
      end else begin
        searching <= (state_next == LOCATE);
      end
    end

    if (c == 0) begin : g_first
      assign chunk_below = 1'b0;
    end else begin : g_later
      assign chunk_below = |chunk_any[c-1:0];
    end

    assign chunk_pending = pending[8*c +: 8];
    assign chunk_taken[c] = chunk_any[c] && !chunk_below;

    for (genvar b = 0; b < 8; b++) begin : g_bit
      if (b == 0) begin : g_first
        assign chunk_lowest[b] = chunk_pending[b];
      end else begin : g_later
        assign chunk_lowest[b] = chunk_pending[b] && !(|chunk_pending[b-1:0]);
      end
    end

    assign lowest[8*c +: 8] = chunk_taken[c] ? chunk_lowest : 8'd0;
    assign others_pending = |(chunk_pending & ~chunk_lowest);

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[8*c +: 8] <= 8'd0;
        chunk_any[c] <= 1'b0;
      end else if (searching) begin
        pending[8*c +: 8] <= chunk_pending & ~lowest[8*c +: 8];
        chunk_any[c] <= chunk_taken[c] ? others_pending : chunk_any[c];
      end else begin
        pending[8*c +: 8] <= erasure_map[8*c +: 8];
        chunk_any[c] <= |erasure_map[8*c +: 8];
      end
    end
  end

  // Number the block taken
  for (genvar i = 0; i < 7; i++) begin : g_index
    logic [119:0] mask;

    for (genvar k = 0; k < 120; k++) begin : g_block
      assign mask[k] = ((k >> i) % 2) == 1;
    end

    assign taken_index[i] = |(lowest & mask);
  end

  // Register the number and look up its erasure locator alpha^(119-k) in the next cycle, to keep
  // the search short. Each half of the table has its own copy of the number, which would drive
  // 34 loads alone.
  for (genvar k = 0; k < 128; k++) begin : g_locator_table
    if (k < 120) begin : g_position
      assign locator_table[k] = gf_pkg::gf_power(119 - k);
    end else begin : g_unused
      assign locator_table[k] = 8'd0;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_lookup
    logic [6:0] found_index;
    logic [7:0] entry;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        found_index <= 7'd0;
      end else begin
        found_index <= taken_index;
      end
    end

    assign entry = locator_table[found_index];
    assign locator_value[4*h +: 4] = entry[4*h +: 4];
  end

  // Share multipliers between discrepancy, update and Omega. Lambda and B are
  // held multiplied by x^(17-r) in iteration r, so position p always meets
  // S_(16-p) and the window needs no shift by f.
  for (genvar p = 0; p < 17; p++) begin : g_multiplier
    localparam int GROUP = (p < 5) ? 0 : (p - 1) / 4;
    logic [7:0] lambda_operand;
    logic [7:0] auxiliary_operand;

    assign lambda_operand = gamma_operand[p] ? group_gamma[GROUP] : window[p];
    assign auxiliary_operand = auxiliary_operand_select[p] ? auxiliary[p] : erasure_locator[p];

    gf_multiplier u_lambda_multiplier (
      .a       (lambda[p]),
      .b       (lambda_operand),
      .product (lambda_product[p])
    );

    assign auxiliary_product[p] = gf_pkg::gf_multiply_powers(auxiliary_operand, group_powers[GROUP]);
  end

  // Sum the products in two halves, finished in the next cycle
  for (genvar k = 0; k < 2; k++) begin : g_partial
    localparam int FIRST = (k == 0) ? 0 : 9;
    localparam int LAST = (k == 0) ? 8 : 16;

    for (genvar j = 0; j < 8; j++) begin : g_bit
      logic [LAST-FIRST:0] terms;

      for (genvar p = FIRST; p <= LAST; p++) begin : g_term
        assign terms[p-FIRST] = lambda_product[p][j];
      end

      assign partial_sum[k][j] = ^terms;
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (state == LOCATE || state == DISCREPANCY || state == OMEGA),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  // Put the erasure locator in place of the partial sums while locating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locating <= 1'b0;
    end else begin
      locating <= (state == LOCATE);
    end
  end

  assign partial_input[0] = locating ? locator_value : partial_sum[0];
  assign partial_input[1] = locating ? 8'd0 : partial_sum[1];

  // Register both halves once for each group of four or five coefficients, which finishes the
  // discrepancy beside its multipliers and sends it to them as eight powers. A single copy would
  // fan out to all 17 multipliers through the full XOR depth of the update.
  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int FIRST = (g == 0) ? 0 : 4 * g + 1;
    logic [7:0] partial [2];

    (* keep *)
    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial[0] <= 8'd0;
        partial[1] <= 8'd0;
      end else begin
        partial[0] <= partial_input[0];
        partial[1] <= partial_input[1];
      end
    end

    assign group_delta[g] = partial[0] ^ partial[1];

    // Keep gamma beside its multipliers too, loaded whenever B is
    always_ff @(posedge auxiliary_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_gamma[g] <= 8'd0;
      end else if (update_cycle[FIRST]) begin
        group_gamma[g] <= group_delta[g];
      end else begin
        group_gamma[g] <= 8'd1;
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_power
      localparam logic [63:0] MATRIX = gf_pkg::scale_matrix(gf_pkg::gf_power(i));
      assign group_powers[g][8*i +: 8] = gf_pkg::gf_scale(group_delta[g], MATRIX);
    end
  end

  assign delta = group_delta[3];

  // Decide the length change of this iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_allows <= 1'b0;
    end else begin
      length_allows <= ({length, 1'b0} <= 6'(iteration) + 6'(erasures) - 6'd1);
    end
  end

  assign update_select = (delta != 8'd0) && length_allows;
  assign window_shift = (state == PRESHIFT) || (state == OMEGA && omega_step != 5'd16) || (state == UPDATE && last_iteration);

  // Build the erasure locator, top coefficient aligned to position 16
  clock_gate u_locator_gate (
    .clk         (clk),
    .enable      (state == LOCATE && (locate_initial || lookup_valid)),
    .test_enable (test_enable),
    .gated_clk   (locator_clk)
  );

  always_ff @(posedge locator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 16; p++) begin
        erasure_locator[p] <= 8'd0;
      end
      erasure_locator[16] <= 8'd1;
    end else begin
      for (int p = 0; p < 16; p++) begin
        erasure_locator[p] <= initialize_locator[p] ? 8'd0 : erasure_locator[p+1] ^ auxiliary_product[p];
      end
      erasure_locator[16] <= initialize_locator[16] ? 8'd1 : auxiliary_product[16];
    end
  end

  // Update Lambda
  clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (load_edge || state == UPDATE),
    .test_enable (test_enable),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 17; p++) begin
        lambda[p] <= 8'd0;
      end
    end else begin
      for (int p = 0; p < 16; p++) begin
        lambda[p] <= update_cycle[p] ? lambda_product[p+1] ^ auxiliary_product[p] : erasure_locator[p];
      end
      lambda[16] <= update_cycle[16] ? auxiliary_product[16] : erasure_locator[16];
    end
  end

  // Update B
  clock_gate u_auxiliary_gate (
    .clk         (clk),
    .enable      (load_edge || (state == UPDATE && update_select)),
    .test_enable (test_enable),
    .gated_clk   (auxiliary_clk)
  );

  always_ff @(posedge auxiliary_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 17; p++) begin
        auxiliary[p] <= 8'd0;
      end
    end else begin
      for (int p = 0; p < 16; p++) begin
        auxiliary[p] <= update_cycle[p] ? lambda[p+1] : erasure_locator[p];
      end
      auxiliary[16] <= update_cycle[16] ? 8'd0 : erasure_locator[16];
    end
  end

  // Load the syndromes reversed, S_(16-p) at position p
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load_edge || window_shift),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 17; p++) begin
        window[p] <= 8'd0;
      end
    end else begin
      window[0] <= load_window[0] ? 8'd0 : window[1];
      for (int p = 1; p < 16; p++) begin
        window[p] <= load_window[p] ? syndrome_values[8*(16-p) +: 8] : window[p+1];
      end
      window[16] <= load_window[16] ? syndrome_values[7:0] : 8'd0;
    end
  end

  // Collect Omega from the top coefficient down, one cycle behind its sum
  clock_gate u_omega_gate (
    .clk         (clk),
    .enable      (state == OMEGA && omega_step != 5'd0),
    .test_enable (test_enable),
    .gated_clk   (omega_clk)
  );

  always_ff @(posedge omega_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        omega[i] <= 8'd0;
      end
    end else begin
      for (int i = 1; i < 16; i++) begin
        omega[i] <= omega[i-1];
      end
      omega[0] <= delta;
    end
  end

  // Register the degree of Lambda and the verdict while Omega is collected, when Lambda is final
  // The verdict uses the degree registered a cycle before, which is settled long before the
  // 17 Omega cycles end.
  always_comb begin
    degree = 5'd0;
    for (int p = 1; p < 17; p++) begin
      if (lambda[p] != 8'd0) begin
        degree = 5'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solution_degree <= 5'd0;
      solution_fail <= 1'b0;
    end else if (state == OMEGA) begin
      solution_degree <= degree;
      solution_fail <= (length != solution_degree) || ({1'b0, solution_degree, 1'b0} > 7'd16 + 7'(erasures));
    end
  end

  // Hand Lambda and Omega to the search
  always_comb begin
    for (int p = 0; p < 17; p++) begin
      solution_lambda[8*p +: 8] = lambda[p];
    end
    for (int i = 0; i < 16; i++) begin
      solution_omega[8*i +: 8] = omega[i];
    end
  end

  // Select the next codeword's syndromes from the previous load on, since syndrome takes the lane
  // a cycle late
  assign syndrome_lane = load_lane;
  assign solution_valid = (state == HANDOFF);
  assign solution_group = group;
  assign solution_lane = lane;
  assign syndrome_release = (state == LOAD) && (lane == 2'd3);
  assign group_start = (state == LOAD) && (lane == 2'd0);
  assign idle = (state == WAIT) && syndrome_idle;

endmodule
