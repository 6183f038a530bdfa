// Syndrome calculator
module syndrome (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic word_valid,
  input  logic [2:0] word_group,
  input  logic [6:0] word_block,
  input  logic [31:0] word_data,
  output logic group_accept,
  output logic syndrome_valid,
  output logic [2:0] syndrome_group,
  input  logic [1:0] syndrome_lane,
  output logic [127:0] syndrome_values,
  input  logic syndrome_release,
  output logic idle
);

  typedef enum logic [1:0] {
    ACC_EMPTY,
    ACC_BUSY,
    ACC_FULL
  } acc_state_t;

  logic input_valid;
  logic [2:0] input_group;
  logic [6:0] input_block;
  logic [31:0] input_data;
  acc_state_t acc_state;
  logic [2:0] acc_group;
  logic [7:0] accumulator [4][16];
  logic [7:0] accumulator_next [4][16];
  logic [7:0] bank [4][16];
  logic transfer;
  logic acc_clk;
  logic bank_clk;

  // Register the incoming word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_group <= 3'd0;
      input_block <= 7'd0;
      input_data <= 32'd0;
    end else begin
      input_valid <= word_valid;
      input_group <= word_group;
      input_block <= word_block;
      input_data <= word_data;
    end
  end

  // Run one Horner step per word, restarting at block 0
  for (genvar i = 0; i < 16; i++) begin : g_syndrome
    localparam logic [7:0] ROOT = gf_pkg::gf_power(i);
    localparam logic [63:0] ROOT_MATRIX = gf_pkg::scale_matrix(ROOT);

    logic first_word;

    // Keep one block 0 flag for each syndrome index, because a single one would drive 512 loads
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_word <= 1'b0;
      end else begin
        first_word <= (word_block == 7'd0);
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_lane
      logic [7:0] scaled;
      assign scaled = gf_pkg::gf_scale(accumulator[j][i], ROOT_MATRIX);
      assign accumulator_next[j][i] = input_data[8*j +: 8] ^ (first_word ? 8'd0 : scaled);
    end
  end

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 16; i++) begin
          accumulator[j][i] <= 8'd0;
        end
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 16; i++) begin
          accumulator[j][i] <= accumulator_next[j][i];
        end
      end
    end
  end

  // Track the group in the accumulators
  assign transfer = (acc_state == ACC_FULL) && (!syndrome_valid || syndrome_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_state <= ACC_EMPTY;
      acc_group <= 3'd0;
    end else begin
      if (input_valid && input_block == 7'd0) begin
        acc_group <= input_group;
      end
      if (input_valid && input_block == 7'd119) begin
        acc_state <= ACC_FULL;
      end else if (input_valid) begin
        acc_state <= ACC_BUSY;
      end else if (transfer) begin
        acc_state <= ACC_EMPTY;
      end
    end
  end

  // Move a finished group into the bank
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 16; i++) begin
          bank[j][i] <= 8'd0;
        end
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 16; i++) begin
          bank[j][i] <= accumulator[j][i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      syndrome_group <= 3'd0;
    end else begin
      if (transfer) begin
        syndrome_valid <= 1'b1;
        syndrome_group <= acc_group;
      end else if (syndrome_release) begin
        syndrome_valid <= 1'b0;
      end
    end
  end

  // Read one lane for the solver
  // The lane is taken a cycle late, one register copy for each syndrome, so the select drives
  // no more than 32 loads. The solver sets the lane many cycles before it loads.
  for (genvar i = 0; i < 16; i++) begin : g_read
    logic [1:0] lane_select;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_select <= 2'd0;
      end else begin
        lane_select <= syndrome_lane;
      end
    end

    assign syndrome_values[8*i +: 8] = bank[lane_select][i];
  end

  assign group_accept = (acc_state == ACC_EMPTY) && !input_valid;
  assign idle = (acc_state == ACC_EMPTY) && !input_valid && !syndrome_valid;

endmodule
