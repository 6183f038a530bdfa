// Reed-Solomon datapath testbench
`timescale 1ns/1ps

module rs_datapath_tb #(
  parameter int CHIEN_LANES = 8
);

  localparam real PERIOD_NS = 7.299;
  localparam int WATCHDOG_CYCLES = 2_000_000;

  logic clk;
  logic rst_n;

  // Controller side
  logic word_valid;
  logic [2:0] word_group;
  logic [6:0] word_block;
  logic [31:0] word_data;
  logic group_accept;
  logic sector_begin;
  logic [119:0] erasure_map;
  logic [6:0] erasure_count;

  // Between the units
  logic syndrome_valid;
  logic [2:0] syndrome_group;
  logic [1:0] syndrome_lane;
  logic [127:0] syndrome_values;
  logic syndrome_release;
  logic syndrome_idle;
  logic group_start;
  logic solution_valid;
  logic [2:0] solution_group;
  logic [1:0] solution_lane;
  logic [135:0] solution_lambda;
  logic [127:0] solution_omega;
  logic [4:0] solution_degree;
  logic solution_fail;
  logic solution_take;
  logic solver_idle;

  // Corrector side
  logic list_ready;
  logic corr_valid;
  logic [2:0] corr_group;
  logic [1:0] corr_lane;
  logic [6:0] corr_block;
  logic [7:0] corr_value;
  logic cw_done;
  logic [2:0] cw_group;
  logic [1:0] cw_lane;
  logic cw_uncorrectable;
  logic [4:0] cw_root_count;
  logic idle;

  syndrome u_syndrome (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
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

  bm_solver u_solver (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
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
  ) u_chien (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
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

  // Run settings
  typedef enum int {
    TEST_ZERO,
    TEST_ERRORS,
    TEST_ERASURES,
    TEST_ODD,
    TEST_MIXED,
    TEST_BEYOND_ERRORS,
    TEST_F15E1,
    TEST_F14E2,
    TEST_BEYOND_MIXED,
    TEST_THROUGHPUT,
    TEST_LENGTH
  } test_t;

  string test_name;
  test_t test;

  function automatic string test_label(test_t value);
    case (value)
      TEST_ZERO: return "zero";
      TEST_ERRORS: return "errors";
      TEST_ERASURES: return "erasures";
      TEST_ODD: return "odd";
      TEST_MIXED: return "mixed";
      TEST_BEYOND_ERRORS: return "beyond_errors";
      TEST_F15E1: return "f15e1";
      TEST_F14E2: return "f14e2";
      TEST_BEYOND_MIXED: return "beyond_mixed";
      TEST_THROUGHPUT: return "throughput";
      default: return "length";
    endcase
  endfunction
  int seed;
  int sector_total;
  int gap_percent;
  int ready_percent;
  int errors_seen;
  longint unsigned cycle;
  longint unsigned random_state;

  // Field arithmetic written from the definition, apart from the RTL package
  logic [7:0] exp_table [0:511];
  int log_table [0:255];
  logic [7:0] generator [0:16];

  function automatic logic [7:0] field_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'd0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic logic [7:0] field_pow(int n);
    return exp_table[((n % 255) + 255) % 255];
  endfunction

  task automatic build_field();
    logic [8:0] x;
    x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = x[7:0];
      exp_table[i+255] = x[7:0];
      log_table[x[7:0]] = i;
      x = {x[7:0], 1'b0};
      if (x[8]) begin
        x = x ^ 9'h11D;
      end
    end
    exp_table[510] = exp_table[0];
    exp_table[511] = exp_table[1];
    log_table[0] = 0;
    // Expand the generator, coefficient i of x^i
    for (int i = 0; i <= 16; i++) begin
      generator[i] = 8'd0;
    end
    generator[0] = 8'd1;
    for (int r = 0; r < 16; r++) begin
      for (int i = 16; i >= 1; i--) begin
        generator[i] = generator[i-1] ^ field_mul(generator[i], field_pow(r));
      end
      generator[0] = field_mul(generator[0], field_pow(r));
    end
  endtask

  // Inverter, checked over every value against the tables above
  logic [7:0] inverse_input;
  logic [7:0] inverse_output;

  gf_inverse u_inverse_check (
    .value   (inverse_input),
    .inverse (inverse_output)
  );

  task automatic check_inverter();
    int wrong;
    wrong = 0;
    for (int v = 0; v < 256; v++) begin
      inverse_input = 8'(v);
      #1;
      if ((v == 0) ? (inverse_output != 8'd0) : (field_mul(8'(v), inverse_output) != 8'd1)) begin
        wrong++;
        errors_seen++;
        $display("ERROR inverse of %0d given as %0d", v, inverse_output);
      end
    end
    $display("inverter checked over 256 values, %0d wrong", wrong);
  endtask

  // Random numbers, reproducible from the seed
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int n);
    return int'(next_random() % n);
  endfunction

  // Sector contents
  logic [7:0] sent [20][120];
  logic [7:0] received [20][120];
  bit erased [120];
  bit corrupted [20][120];
  int sector_erasures;
  int cw_errors [20];
  bit must_flag [20];

  task automatic encode(int cw);
    logic [7:0] remainder [16];
    logic [7:0] feedback;
    for (int i = 0; i < 16; i++) begin
      remainder[i] = 8'd0;
    end
    for (int k = 0; k < 104; k++) begin
      feedback = sent[cw][k] ^ remainder[15];
      for (int i = 15; i >= 1; i--) begin
        remainder[i] = remainder[i-1] ^ field_mul(feedback, generator[i]);
      end
      remainder[0] = field_mul(feedback, generator[0]);
    end
    for (int i = 0; i < 16; i++) begin
      sent[cw][104 + i] = remainder[15 - i];
    end
  endtask

  // Check the word held in check_word against all 16 roots
  logic [7:0] check_word [120];

  function automatic bit check_is_codeword();
    logic [7:0] value;
    for (int i = 0; i < 16; i++) begin
      value = 8'd0;
      for (int k = 0; k < 120; k++) begin
        value = field_mul(value, field_pow(i)) ^ check_word[k];
      end
      if (value != 8'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Pick f erased blocks, clustered or scattered
  task automatic choose_erasures(int f);
    int placed;
    int start;
    int k;
    for (int i = 0; i < 120; i++) begin
      erased[i] = 1'b0;
    end
    if (f > 0 && random_below(2) == 0) begin
      start = random_below(121 - f);
      for (int i = 0; i < f; i++) begin
        erased[start + i] = 1'b1;
      end
    end else begin
      placed = 0;
      while (placed < f) begin
        k = random_below(120);
        if (!erased[k]) begin
          erased[k] = 1'b1;
          placed++;
        end
      end
    end
    sector_erasures = f;
  endtask

  // Encode one codeword and corrupt it
  task automatic make_codeword(int cw, int e);
    int placed;
    int k;
    for (int i = 0; i < 104; i++) begin
      sent[cw][i] = 8'(random_below(256));
    end
    encode(cw);
    for (int i = 0; i < 120; i++) begin
      check_word[i] = sent[cw][i];
    end
    if (!check_is_codeword()) begin
      $error("encoder produced a non-codeword");
    end
    for (int i = 0; i < 120; i++) begin
      received[cw][i] = erased[i] ? 8'd0 : sent[cw][i];
      corrupted[cw][i] = 1'b0;
    end
    placed = 0;
    while (placed < e) begin
      k = random_below(120);
      if (!erased[k] && !corrupted[cw][k]) begin
        corrupted[cw][k] = 1'b1;
        received[cw][k] = sent[cw][k] ^ 8'(1 + random_below(255));
        placed++;
      end
    end
    cw_errors[cw] = e;
  endtask

  // Zero codeword with five errors and twelve erasures: BM ends with L = 14 but
  // deg(Lambda) = 13, and all 13 roots lie on real positions, so only L = deg
  // flags it, and the Forney values do not give a codeword
  localparam logic [12*8-1:0] LENGTH_ERASURES = {8'd117, 8'd108, 8'd102, 8'd97, 8'd96, 8'd89, 8'd71, 8'd59, 8'd58, 8'd39, 8'd23, 8'd18};
  localparam logic [5*8-1:0] LENGTH_BLOCKS = {8'd107, 8'd105, 8'd103, 8'd31, 8'd16};
  localparam logic [5*8-1:0] LENGTH_VALUES = {8'd72, 8'd157, 8'd195, 8'd222, 8'd49};

  task automatic make_length_codeword(int cw);
    for (int k = 0; k < 120; k++) begin
      sent[cw][k] = 8'd0;
      received[cw][k] = 8'd0;
      corrupted[cw][k] = 1'b0;
    end
    for (int i = 0; i < 5; i++) begin
      received[cw][LENGTH_BLOCKS[8*i +: 8]] = LENGTH_VALUES[8*i +: 8];
      corrupted[cw][LENGTH_BLOCKS[8*i +: 8]] = 1'b1;
    end
    cw_errors[cw] = 5;
  endtask

  // Choose f and the error counts for one sector of the selected test
  task automatic plan_sector(int sector);
    int f;
    int limit;
    f = 0;
    case (test)
      TEST_ZERO: f = 0;
      TEST_ERRORS: f = 0;
      TEST_ERASURES: f = 16;
      TEST_ODD: f = 2 * random_below(8) + 1;
      TEST_MIXED: f = random_below(17);
      TEST_BEYOND_ERRORS: f = 0;
      TEST_F15E1: f = 15;
      TEST_F14E2: f = 14;
      TEST_BEYOND_MIXED: f = random_below(15);
      TEST_THROUGHPUT: f = (sector % 2 == 0) ? 0 : 16;
      TEST_LENGTH: f = 12;
      default: f = 0;
    endcase
    choose_erasures(f);

    // Place the erasures of the pattern that only the length rule rejects
    if (test == TEST_LENGTH) begin
      for (int k = 0; k < 120; k++) begin
        erased[k] = 1'b0;
      end
      for (int i = 0; i < 12; i++) begin
        erased[LENGTH_ERASURES[8*i +: 8]] = 1'b1;
      end
    end
    limit = (16 - f) / 2;
    for (int cw = 0; cw < 20; cw++) begin
      int e;
      case (test)
        TEST_ZERO: e = 0;
        TEST_ERRORS: e = 8;
        TEST_ERASURES: e = 0;
        TEST_ODD: e = limit;
        TEST_MIXED: e = (cw % 4 == 0) ? limit : random_below(limit + 1);
        TEST_BEYOND_ERRORS: e = 9;
        TEST_F15E1: e = 1;
        TEST_F14E2: e = 2;
        TEST_BEYOND_MIXED: e = limit + 1 + random_below(3);
        TEST_THROUGHPUT: e = (f == 0) ? 8 : 0;
        default: e = 0;
      endcase
      if (test == TEST_LENGTH) begin
        make_length_codeword(cw);
      end else begin
        make_codeword(cw, e);
      end
      must_flag[cw] = (test == TEST_F15E1) || (test == TEST_LENGTH);
    end
  endtask

  // Controller: feeds groups as the buffer controller would
  int groups_fed;
  bit feeding;
  longint unsigned group_first_cycle [5];
  int group_gap_cycles [5];

  // Drive on the falling edge, so gated registers never race the bench
  task automatic feed_sector();
    groups_fed = 0;

    // Start some sectors after the erasure locator is done, as a busy buffer port would
    if (gap_percent > 0) begin
      repeat (random_below(24)) begin
        @(negedge clk);
      end
    end

    for (int g = 0; g < 5; g++) begin
      while (!group_accept) begin
        @(negedge clk);
      end
      feeding = 1'b1;
      group_gap_cycles[g] = 0;
      for (int k = 0; k < 120; k++) begin
        while (k > 0 && random_below(100) < gap_percent) begin
          word_valid = 1'b0;
          group_gap_cycles[g]++;
          @(negedge clk);
        end
        word_valid = 1'b1;
        word_group = 3'(g);
        word_block = 7'(k);
        word_data = {received[4*g+3][k], received[4*g+2][k], received[4*g+1][k], received[4*g][k]};
        if (k == 0) begin
          group_first_cycle[g] = cycle;
        end
        @(negedge clk);
      end
      word_valid = 1'b0;
      feeding = 1'b0;
      groups_fed++;
    end
  endtask

  // Corrector model: collects candidate lists and judges each verdict
  int list_count;
  int list_block [32];
  logic [7:0] list_value [32];
  int next_codeword;
  int done_count;
  int accepted_count;
  int flagged_count;
  int miscorrected_count;
  longint unsigned search_start_cycle;
  int chien_cycles_max;
  int sector_index;

  task automatic fail(string message);
    errors_seen++;
    $display("ERROR sector %0d codeword %0d: %s", sector_index, next_codeword, message);
  endtask

  task automatic judge_codeword();
    int cw;
    int expected_roots;
    int stalls;
    int step_roots;
    int step;
    int budget;
    int wrong;
    bit found;
    bit same;
    cw = 4 * int'(cw_group) + int'(cw_lane);
    if (cw != next_codeword) begin
      fail($sformatf("codeword %0d finished out of order", cw));
    end
    if (int'(cw_root_count) != list_count) begin
      fail($sformatf("root count %0d with %0d candidates", cw_root_count, list_count));
    end
    for (int i = 0; i < list_count; i++) begin
      if (list_block[i] >= 120) begin
        fail($sformatf("candidate at block %0d", list_block[i]));
      end
    end
    for (int i = 1; i < list_count; i++) begin
      if (list_block[i] <= list_block[i-1]) begin
        fail("candidates not in increasing block order");
      end
    end

    // Count the stalls the candidate positions imply and check the search time
    stalls = 0;
    step_roots = 0;
    step = -1;
    for (int i = 0; i < list_count; i++) begin
      if (list_block[i] / CHIEN_LANES == step) begin
        step_roots++;
      end else begin
        stalls += (step_roots > 1) ? step_roots - 1 : 0;
        step = list_block[i] / CHIEN_LANES;
        step_roots = 1;
      end
    end
    stalls += (step_roots > 1) ? step_roots - 1 : 0;
    budget = (120 + CHIEN_LANES - 1) / CHIEN_LANES + stalls + 4;
    if (int'(cycle - search_start_cycle) > budget) begin
      fail($sformatf("search took %0d cycles, budget %0d", cycle - search_start_cycle, budget));
    end
    if (int'(cycle - search_start_cycle) - stalls > chien_cycles_max) begin
      chien_cycles_max = int'(cycle - search_start_cycle) - stalls;
    end

    if (2 * cw_errors[cw] + sector_erasures <= 16) begin
      // Within the limit every erasure and error must come back exactly
      expected_roots = 0;
      for (int k = 0; k < 120; k++) begin
        if (erased[k] || corrupted[cw][k]) begin
          expected_roots++;
        end
      end
      if (cw_uncorrectable) begin
        fail($sformatf("flagged with e=%0d f=%0d", cw_errors[cw], sector_erasures));
      end
      if (list_count != expected_roots) begin
        fail($sformatf("%0d candidates, expected %0d", list_count, expected_roots));
      end
      for (int i = 0; i < list_count; i++) begin
        if (!(erased[list_block[i]] || corrupted[cw][list_block[i]])) begin
          fail($sformatf("candidate at clean block %0d", list_block[i]));
        end else if ((received[cw][list_block[i]] ^ list_value[i]) != sent[cw][list_block[i]]) begin
          fail($sformatf("wrong value at block %0d", list_block[i]));
        end
      end
    end else if (!cw_uncorrectable) begin
      // Beyond the limit an accepted result must be a codeword within the bound
      for (int k = 0; k < 120; k++) begin
        check_word[k] = received[cw][k];
      end
      for (int i = 0; i < list_count; i++) begin
        check_word[list_block[i]] = check_word[list_block[i]] ^ list_value[i];
      end
      if (!check_is_codeword()) begin
        fail("accepted a result that is not a codeword");
      end
      wrong = 0;
      for (int k = 0; k < 120; k++) begin
        if (!erased[k] && check_word[k] != received[cw][k]) begin
          wrong++;
        end
      end
      for (int k = 0; k < 120; k++) begin
        if (erased[k]) begin
          found = 1'b0;
          for (int i = 0; i < list_count; i++) begin
            found |= (list_block[i] == k);
          end
          if (!found) begin
            fail($sformatf("accepted without erased block %0d", k));
          end
        end
      end
      if (2 * wrong + sector_erasures > 16) begin
        fail($sformatf("accepted %0d changes with f=%0d", wrong, sector_erasures));
      end
      if (must_flag[cw]) begin
        fail("accepted a codeword that must be flagged");
      end
      same = 1'b1;
      for (int k = 0; k < 120; k++) begin
        same &= (check_word[k] == sent[cw][k]);
      end
      if (!same) begin
        miscorrected_count++;
      end
    end
    if (cw_uncorrectable) begin
      flagged_count++;
    end else begin
      accepted_count++;
    end
    next_codeword++;
    done_count++;
    list_count = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_chien.start) begin
        search_start_cycle = cycle;
      end
      if (corr_valid) begin
        if (corr_group != cw_group_expected() || corr_lane != cw_lane_expected()) begin
          fail("candidate tagged with another codeword");
        end
        if (list_count < 32) begin
          list_block[list_count] = int'(corr_block);
          list_value[list_count] = corr_value;
        end
        list_count++;
      end
      if (cw_done) begin
        judge_codeword();
      end
    end
  end

  always @(negedge clk) begin
    list_ready = (random_below(100) < ready_percent);
  end

  function automatic logic [2:0] cw_group_expected();
    return 3'(next_codeword / 4);
  endfunction

  function automatic logic [1:0] cw_lane_expected();
    return 2'(next_codeword % 4);
  endfunction

  // Solver budgets and group interval
  longint unsigned load_cycle;
  longint unsigned last_group_start;
  bit group_seen;
  bit previous_solution_valid;
  int group_interval_max;
  int sector_interval_max;
  int interval_max_errors;
  int interval_max_erasures;
  int solver_codeword_max;

  always @(posedge clk) begin
    if (rst_n) begin
      if (group_start) begin
        load_cycle = cycle;
        if (group_seen && int'(cycle - last_group_start) > sector_interval_max) begin
          sector_interval_max = int'(cycle - last_group_start);
        end
        last_group_start = cycle;
        group_seen = 1'b1;
      end
      if (solution_valid && !previous_solution_valid) begin
        int spent;
        spent = int'(cycle - load_cycle) + 1;
        if (spent > solver_codeword_max) begin
          solver_codeword_max = spent;
        end
        if (spent > 2 * (16 - sector_erasures) + 20) begin
          fail($sformatf("solver took %0d cycles for f=%0d", spent, sector_erasures));
        end
      end
      if (solution_take && solution_lane != 2'd3) begin
        load_cycle = cycle + 1;
      end
      previous_solution_valid = solution_valid && !solution_take;
    end
  end

  // Syndrome budget: 124 cycles from the first word plus gaps, unless the bank was held
  longint unsigned release_cycle;
  int syndrome_groups_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (syndrome_release) begin
        release_cycle = cycle;
      end
      if (u_syndrome.transfer) begin
        int g;
        longint unsigned ready;
        g = int'(u_syndrome.acc_group);
        ready = cycle + 1;
        if (ready > group_first_cycle[g] + 124 + longint'(group_gap_cycles[g]) && ready > release_cycle + 1) begin
          fail($sformatf("syndromes of group %0d ready after %0d cycles", g, ready - group_first_cycle[g]));
        end
        syndrome_groups_seen++;
      end
    end
  end

  // Check the erasure locator takes f + 2 cycles after sector_begin
  longint unsigned begin_cycle;
  bit locating;
  int locator_cycles_max;

  always @(posedge clk) begin
    if (rst_n) begin
      if (sector_begin) begin
        begin_cycle = cycle;
        locating = 1'b1;
      end else if (locating && u_solver.state != u_solver.LOCATE) begin
        int spent;
        locating = 1'b0;
        spent = int'(cycle - begin_cycle) - 1;
        if (spent > sector_erasures + 2 || spent > 32) begin
          fail($sformatf("erasure locator took %0d cycles for f=%0d", spent, sector_erasures));
        end
        if (spent > locator_cycles_max) begin
          locator_cycles_max = spent;
        end
      end
    end
  end

  // Idle must never show while a codeword is in flight, from the edge after its first word
  bit feeding_before;

  always @(posedge clk) begin
    if (rst_n && idle && (feeding_before || done_count != 4 * groups_fed)) begin
      fail("idle while a codeword is in flight");
    end
    feeding_before = feeding;
  end

  // Clock, cycle count and watchdog
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Run the selected test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("sectors=%d", sector_total)) begin
      sector_total = (test_name == "f15e1") ? 20 : 6;
    end
    test = TEST_ZERO;
    while (test_label(test) != test_name) begin
      if (test == TEST_LENGTH) begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
      test = test_t'(int'(test) + 1);
    end
    gap_percent = (test == TEST_THROUGHPUT) ? 0 : 10;
    ready_percent = (test == TEST_THROUGHPUT) ? 100 : 70;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'd2654435761;
    cycle = 0;
    errors_seen = 0;
    list_count = 0;
    chien_cycles_max = 0;
    group_interval_max = 0;
    locator_cycles_max = 0;
    locating = 1'b0;
    interval_max_errors = 0;
    interval_max_erasures = 0;
    solver_codeword_max = 0;
    release_cycle = 0;
    build_field();

    // Give the asynchronous reset a falling edge, which gated registers need
    rst_n = 1'b1;
    word_valid = 1'b0;
    word_group = 3'd0;
    word_block = 7'd0;
    word_data = 32'd0;
    sector_begin = 1'b0;
    erasure_map = '0;
    erasure_count = 7'd0;
    list_ready = 1'b0;
    feeding = 1'b0;
    groups_fed = 0;
    done_count = 0;
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("rs_datapath_tb: test %s, seed %0d, CHIEN_LANES %0d, %0d sectors", test_name, seed, CHIEN_LANES, sector_total);
    check_inverter();
    for (int s = 0; s < sector_total; s++) begin
      int errors_before;
      errors_before = errors_seen;
      sector_index = s;
      plan_sector(s);
      next_codeword = 0;
      done_count = 0;
      groups_fed = 0;
      group_seen = 1'b0;
      sector_interval_max = 0;
      while (!idle) begin
        @(negedge clk);
      end
      for (int k = 0; k < 120; k++) begin
        erasure_map[k] = erased[k];
      end
      erasure_count = 7'(sector_erasures);
      sector_begin = 1'b1;
      @(negedge clk);
      sector_begin = 1'b0;
      feed_sector();
      while (done_count < 20) begin
        @(negedge clk);
      end
      $display("sector %0d: f=%0d, group cycles %0d, %0d accepted, %0d flagged so far, %0d errors", s, sector_erasures,
               sector_interval_max, accepted_count, flagged_count, errors_seen - errors_before);

      // Hold the group interval to the rate budget where nothing else throttles it
      if (test == TEST_THROUGHPUT && sector_interval_max > 208) begin
        fail($sformatf("groups %0d cycles apart", sector_interval_max));
      end
      if (sector_interval_max > group_interval_max) begin
        group_interval_max = sector_interval_max;
      end
      if (sector_erasures == 0 && sector_interval_max > interval_max_errors) begin
        interval_max_errors = sector_interval_max;
      end
      if (sector_erasures == 16 && sector_interval_max > interval_max_erasures) begin
        interval_max_erasures = sector_interval_max;
      end
    end
    repeat (10) @(negedge clk);
    if (!idle) begin
      fail("not idle at the end");
    end

    $display("codewords %0d accepted, %0d flagged, %0d miscorrected beyond the limit", accepted_count, flagged_count, miscorrected_count);
    $display("erasure locator cycles, worst %0d", locator_cycles_max);
    $display("solver cycles per codeword, worst %0d", solver_codeword_max);
    $display("search cycles per codeword less stalls, worst %0d", chien_cycles_max);
    $display("group cycles, worst %0d (f = 0 sectors %0d, f = 16 sectors %0d)", group_interval_max,
             interval_max_errors, interval_max_erasures);
    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors_seen);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
