// rd_fifo bench
`timescale 1ns / 1ps
module tb_rd_fifo;

  localparam real WRITE_PERIOD = 25.0;
  localparam real CORE_PERIOD = 7.299;

  logic        wr_clk = 1'b0;
  logic        wr_clock_run = 1'b1;
  logic        core_clk = 1'b0;
  logic        read_reset_request = 1'b1;
  logic        core_reset_request = 1'b1;
  logic        wr_rst_n;
  logic        core_rst_n;
  logic        fifo_write = 1'b0;
  logic [1:0]  write_kind = 2'd0;
  logic [31:0] write_data = 32'd0;
  logic [15:0] count_dropped;
  logic        fifo_valid;
  logic [1:0]  fifo_kind;
  logic [31:0] fifo_data;
  logic        fifo_pop;
  logic        pop_enable = 1'b1;

  int          errors = 0;
  int          serial = 1;
  int          words_read = 0;
  int          dropped_expected = 0;
  int          stale_limit = 0;
  bit          flush_pending = 1'b0;
  realtime     core_edge_time = 0;
  realtime     write_edge_time = 0;
  logic [31:0] accepted [$];

  // The write clock can stop low, as rd_clk may
  always begin
    #(WRITE_PERIOD / 2.0);
    wr_clk = wr_clock_run ? ~wr_clk : 1'b0;
  end

  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Domain resets as the chip makes them: asynchronous assertion, release on the domain clock
  reset_synchronizer u_read_domain_reset (
    .clk         (wr_clk),
    .async_rst_n (read_reset_request),
    .test_mode   (1'b0),
    .rst_n       (wr_rst_n)
  );

  reset_synchronizer u_core_domain_reset (
    .clk         (core_clk),
    .async_rst_n (core_reset_request),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  rd_fifo dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .fifo_write    (fifo_write),
    .write_kind    (write_kind),
    .write_data    (write_data),
    .count_dropped (count_dropped),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_kind     (fifo_kind),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .test_mode     (1'b0),
    .test_enable   (1'b0)
  );

  assign fifo_pop = pop_enable & fifo_valid;

  // Record accepted words and count refused ones
  // A hold of the write side clears its pointer, so the words still in the FIFO are lost.
  always @(posedge wr_clk) begin
    if (dut.write_hold) begin
      flush_pending = 1'b1;
    end
    if (fifo_write && wr_rst_n) begin
      if (dut.accept && !dut.write_hold) begin
        accepted.push_back(write_data);
      end else if (!dut.accept) begin
        dropped_expected++;
      end
    end
  end

  // Forget the lost words when the read side clears, which comes before any word written after the reset
  // (in the word check below)
  always @(negedge wr_rst_n) begin
    flush_pending = 1'b1;
    dropped_expected = 0;
  end

  // Check that fifo_valid changes only on core_clk edges and the write side only on write clock edges,
  // apart from their own domain's reset
  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(posedge wr_clk) begin
    write_edge_time = $realtime;
  end

  always @(fifo_valid) begin
    if (core_rst_n && $realtime != core_edge_time) begin
      $display("ERROR %0t: fifo_valid changed to %b between core_clk edges", $time, fifo_valid);
      errors++;
    end
  end

  always @(dut.write_pointer or dut.write_gray or dut.write_held or count_dropped) begin
    if (wr_rst_n && $realtime != write_edge_time) begin
      $display("ERROR %0t: write side changed between write clock edges", $time);
      errors++;
    end
  end

  // Check every word taken by the core against the accepted order
  always @(posedge core_clk) begin
    if (fifo_pop) begin
      words_read++;
      if (accepted.size() == 0) begin
        $display("ERROR %0t: core read 0x%08x with nothing accepted (stale entry)", $time, fifo_data);
        errors++;
      end else begin
        logic [31:0] expected;
        expected = accepted.pop_front();
        if (fifo_data !== expected || fifo_kind !== expected[1:0]) begin
          $display("ERROR %0t: core read 0x%08x kind %0d, expected 0x%08x", $time, fifo_data, fifo_kind, expected);
          errors++;
        end
      end
    end
    // A word popped at the edge that clears the read side was still taken, so forget the lost words after it
    if (flush_pending && (dut.read_hold || !core_rst_n)) begin
      accepted.delete();
      flush_pending = 1'b0;
    end
  end

  task automatic write_word(input int gap);
    @(posedge wr_clk);
    #1;
    fifo_write = 1'b1;
    write_data = serial;
    write_kind = serial[1:0];
    serial++;
    @(posedge wr_clk);
    #1;
    fifo_write = 1'b0;
    repeat (gap) @(posedge wr_clk);
  endtask

  task automatic drain_and_check(input string label);
    int waited;
    pop_enable = 1'b1;
    waited = 0;
    while ((accepted.size() != 0 || fifo_valid) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (12) @(posedge core_clk);
    if (accepted.size() != 0 || fifo_valid) begin
      $display("ERROR %0t: %s: %0d accepted words never arrived", $time, label, accepted.size());
      errors++;
    end
    if (count_dropped != dropped_expected[15:0]) begin
      $display("ERROR %0t: %s: count_dropped %0d, expected %0d", $time, label, count_dropped, dropped_expected);
      errors++;
    end
  endtask

  // Write continuously from one side while the other is reset at the given offset
  task automatic reset_during_traffic(input bit core_side, input real offset);
    fork
      begin
        repeat (10) write_word(0);
      end
      begin
        repeat (4) @(posedge wr_clk);
        #(offset);
        if (core_side) begin
          core_reset_request = 1'b0;
          repeat (4) @(posedge core_clk);
          #0.7;
          core_reset_request = 1'b1;
        end else begin
          read_reset_request = 1'b0;
          repeat (4) @(posedge wr_clk);
          #2.3;
          read_reset_request = 1'b1;
        end
      end
    join
    // Access in the first cycle after release, then more traffic
    repeat (6) write_word(0);
    drain_and_check(core_side ? "core reset" : "read reset");
  endtask

  initial begin
    int trial;

    $display("rd_fifo: reset and first traffic");
    #60;
    read_reset_request = 1'b1;
    core_reset_request = 1'b1;
    repeat (4) @(posedge wr_clk);
    for (int i = 0; i < 20; i++) begin
      write_word(i % 3);
    end
    drain_and_check("first traffic");

    // Fill the FIFO with the core stalled, then overflow it
    $display("rd_fifo: full and overflow");
    pop_enable = 1'b0;
    for (int i = 0; i < 12; i++) begin
      write_word(0);
    end
    repeat (8) @(posedge wr_clk);
    drain_and_check("overflow");
    if (dropped_expected != 4) begin
      $display("ERROR: %0d words refused when full, expected 4", dropped_expected);
      errors++;
    end

    // Review case R4: both pointers at 6, core reset alone, one push
    $display("rd_fifo: both pointers at 6, core reset alone, one push");
    while (dut.write_pointer[2:0] != 3'd6) begin
      write_word(1);
    end
    drain_and_check("pointers to 6");
    core_reset_request = 1'b0;
    repeat (5) @(posedge core_clk);
    core_reset_request = 1'b1;
    repeat (6) @(posedge wr_clk);
    words_read = 0;
    write_word(0);
    drain_and_check("R4 single push");
    if (words_read != 1) begin
      $display("ERROR: core read %0d words after one push, expected 1", words_read);
      errors++;
    end

    // Each reset alone at every offset within a transfer, in 0.5 ns steps over two write cycles
    $display("rd_fifo: read-domain reset alone at 100 offsets");
    trial = 0;
    for (real offset = 0.25; offset < 2.0 * WRITE_PERIOD; offset += 0.5) begin
      pop_enable = (trial % 3) != 2;
      reset_during_traffic(1'b0, offset);
      trial++;
    end
    $display("rd_fifo: core reset alone at 100 offsets");
    for (real offset = 0.25; offset < 2.0 * WRITE_PERIOD; offset += 0.5) begin
      pop_enable = (trial % 3) != 2;
      reset_during_traffic(1'b1, offset);
      trial++;
    end

    // A core reset while the write clock is stopped completes when it runs again
    $display("rd_fifo: core reset while the write clock is stopped");
    pop_enable = 1'b1;
    for (int stop = 0; stop < 4; stop++) begin
      repeat (3 + stop) write_word(0);
      repeat (2) @(posedge wr_clk);
      #2;
      wr_clock_run = 1'b0;
      #(3 * WRITE_PERIOD);
      core_reset_request = 1'b0;
      repeat (4 + stop) @(posedge core_clk);
      #0.7;
      core_reset_request = 1'b1;
      repeat (20) @(posedge core_clk);
      if (fifo_valid || !dut.read_hold) begin
        $display("ERROR %0t: read side released while the write clock is stopped", $time);
        errors++;
      end
      #(stop * 3.3);
      wr_clock_run = 1'b1;
      repeat (stop) write_word(0);
      repeat (6) write_word(0);
      drain_and_check("core reset with the write clock stopped");
      trial++;
    end

    // Both resets together, released in either order
    $display("rd_fifo: both resets together");
    for (int order = 0; order < 2; order++) begin
      fork
        repeat (8) write_word(0);
        begin
          repeat (3) @(posedge wr_clk);
          #4.4;
          core_reset_request = 1'b0;
          read_reset_request = 1'b0;
          repeat (5) @(posedge wr_clk);
          if (order == 0) begin
            core_reset_request = 1'b1;
            repeat (3) @(posedge wr_clk);
            read_reset_request = 1'b1;
          end else begin
            read_reset_request = 1'b1;
            repeat (3) @(posedge wr_clk);
            core_reset_request = 1'b1;
          end
        end
      join
      repeat (5) write_word(0);
      drain_and_check("both resets");
    end

    if (errors == 0) begin
      $display("PASS tb_rd_fifo: %0d trials, %0d words refused and counted", trial, dropped_expected);
    end else begin
      $display("FAIL tb_rd_fifo: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_rd_fifo: timeout");
    $finish;
  end

endmodule
