// Correction lists and in-place write
module corrector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // chien_forney
  input  logic         corr_valid,
  input  logic [2:0]   corr_group,
  input  logic [1:0]   corr_lane,
  input  logic [6:0]   corr_block,
  input  logic [7:0]   corr_value,
  input  logic         cw_done,
  input  logic         cw_uncorrectable,
  output logic         list_ready,

  // buffer_ctl
  input  logic [119:0] erasure_map,
  output logic         correct_busy,
  output logic         correct_request,
  output logic         correct_write,
  output logic [9:0]   correct_word,
  output logic [1:0]   correct_lane,
  output logic [7:0]   correct_byte,
  input  logic [31:0]  correct_read_data
);

  localparam logic [4:0] LIST_SIZE = 5'd16;
  localparam logic [3:0] LIST_HEAD = 4'd15;

  logic             fill_list;
  logic             next_drain;
  logic [1:0][4:0]  count;
  logic [1:0][2:0]  group;
  logic [1:0][1:0]  lane;
  logic [1:0]       full;
  logic [1:0]       shift;
  logic [1:0][15:0] head;
  logic [1:0][9:0]  word;
  logic             close_list;
  logic             target;
  logic             accept;
  logic             draining;
  logic             drain_start;
  logic             drain_list;
  logic [3:0]       lead;
  logic [4:0]       pending;
  logic             head_ready;
  logic             take_head;
  logic             skip_now;
  logic             head_erased;
  logic [7:0]       head_value;
  logic [9:0]       head_word;
  logic             issue_valid;
  logic             issue_erased;
  logic [9:0]       issue_word;
  logic [1:0]       issue_lane;
  logic [7:0]       issue_value;
  logic             issue_go;
  logic             read_now;
  logic             stage1_valid;
  logic             stage2_valid;
  logic             stage3_valid;
  logic [19:0]      stage1;
  logic [19:0]      stage2;
  logic [19:0]      stage3;
  logic [7:0]       read_byte;
  logic             write_valid;
  logic [9:0]       write_word;
  logic [1:0]       write_lane;
  logic [7:0]       write_byte;
  logic             busy_now;

  // Close the filling list on a correctable codeword with work in it
  assign close_list = cw_done & ~cw_uncorrectable & (count[fill_list] != 5'd0);

  // A candidate beside cw_done belongs to the next codeword; a zero value needs no write
  assign target = close_list ? ~fill_list : fill_list;
  assign accept = corr_valid && corr_value != 8'd0 && count[target] != LIST_SIZE && !full[target];

  // Offer the list that the next codeword will fill, already in the cycle of cw_done
  assign list_ready = close_list ? ~full[~fill_list] : ~full[fill_list];

  // Drain one list at a time: shift its oldest entry up to the head, then move it to the issue register
  assign drain_start = ~draining & full[next_drain];
  assign head_ready = draining && lead == LIST_HEAD;
  assign take_head = head_ready & (~issue_valid | issue_go);
  assign skip_now = draining & ~head_ready;
  assign head_erased = head[drain_list][15];
  assign head_value = head[drain_list][7:0];
  assign head_word = word[drain_list];

  for (genvar l = 0; l < 2; l++) begin : g_list
    logic        list_clk;
    logic [15:0] entry [16];

    assign shift[l] = (accept && target == l) || (draining && drain_list == l && (take_head || skip_now));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (shift[l]),
      .test_enable (test_enable),
      .gated_clk   (list_clk)
    );

    // Mark a correction in an erased block, whose stored byte is zero
    always_ff @(posedge list_clk) begin
      entry[0] <= {erasure_map[corr_block], corr_block, corr_value};
      for (int i = 1; i < 16; i++) begin
        entry[i] <= entry[i - 1];
      end
    end

    assign head[l] = entry[15];

    // Find the head's buffer word, 5k + g, before choosing the list
    assign word[l] = {1'b0, entry[15][14:8], 2'b00} + {3'd0, entry[15][14:8]} + {7'd0, group[l]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[l] <= 5'd0;
        group[l] <= 3'd0;
        lane[l] <= 2'd0;
        full[l] <= 1'b0;
      end else begin
        if (cw_done && fill_list == l && !close_list) begin
          count[l] <= (accept && target == l) ? 5'd1 : 5'd0;
        end else if (drain_start && next_drain == l) begin
          count[l] <= 5'd0;
        end else if (accept && target == l) begin
          count[l] <= count[l] + 5'd1;
        end

        if (accept && target == l) begin
          group[l] <= corr_group;
          lane[l] <= corr_lane;
        end

        if (close_list && fill_list == l) begin
          full[l] <= 1'b1;
        end else if (take_head && drain_list == l && pending == 5'd1) begin
          full[l] <= 1'b0;
        end
      end
    end
  end

  // Port order: a pending write first, then the issue register, which reads or, in an erased block, writes
  assign issue_go = issue_valid & ~write_valid;
  assign read_now = issue_go & ~issue_erased;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_list <= 1'b0;
      next_drain <= 1'b0;
      draining <= 1'b0;
      drain_list <= 1'b0;
      lead <= 4'd0;
      pending <= 5'd0;
      issue_valid <= 1'b0;
      issue_erased <= 1'b0;
      issue_word <= 10'd0;
      issue_lane <= 2'd0;
      issue_value <= 8'd0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage1 <= 20'd0;
      stage2 <= 20'd0;
      stage3 <= 20'd0;
      write_valid <= 1'b0;
      write_word <= 10'd0;
      write_lane <= 2'd0;
      write_byte <= 8'd0;
      correct_busy <= 1'b0;
    end else begin
      correct_busy <= busy_now | close_list;

      if (close_list) begin
        fill_list <= ~fill_list;
      end

      if (drain_start) begin
        draining <= 1'b1;
        drain_list <= next_drain;
        next_drain <= ~next_drain;
        pending <= count[next_drain];
        lead <= count[next_drain][3:0] - 4'd1;
      end else if (skip_now) begin
        lead <= lead + 4'd1;
      end else if (take_head) begin
        pending <= pending - 5'd1;
        if (pending == 5'd1) begin
          draining <= 1'b0;
        end
      end

      // Issue register
      if (take_head) begin
        issue_valid <= 1'b1;
        issue_erased <= head_erased;
        issue_word <= head_word;
        issue_lane <= lane[drain_list];
        issue_value <= head_value;
      end else if (issue_go) begin
        issue_valid <= 1'b0;
      end

      // Wait three cycles for the read data, then register the corrected byte
      stage1_valid <= read_now;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage1 <= {issue_word, issue_lane, issue_value};
      stage2 <= stage1;
      stage3 <= stage2;
      write_valid <= stage3_valid;
      write_word <= stage3[19:10];
      write_lane <= stage3[9:8];
      write_byte <= read_byte ^ stage3[7:0];
    end
  end

  assign read_byte = correct_read_data[8 * stage3[9:8] +: 8];

  // Report busy from a register: work in flight now, or a list closing, is still busy in the next cycle
  assign busy_now = full[0] | full[1] | issue_valid | stage1_valid | stage2_valid | stage3_valid | write_valid;

  // Request to the buffer
  assign correct_request = write_valid | issue_valid;
  assign correct_write = write_valid | (issue_valid & issue_erased);
  assign correct_word = write_valid ? write_word : issue_word;
  assign correct_lane = write_valid ? write_lane : issue_lane;
  assign correct_byte = write_valid ? write_byte : issue_value;

endmodule
