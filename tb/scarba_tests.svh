// Scarba-ODC testbench runs

  function automatic sector_plan short_sector();
    sector_plan p;
    p = new_sector();
    p.ds_destroy = 1;
    p.end_block = 0;
    p.expect_exact = 0;
    return p;
  endfunction

  // Place a sector with its first bit at the given cycle and phase
  function automatic void place_at(sector_plan p, int cycle, int phase);
    int gap;
    gap = 6 * cycle + phase - model.stream_bits.size();
    check(gap >= 0, $sformatf("stream plan: room before cycle %0d", cycle));
    p.gap_bits = (gap > 0) ? gap : 0;
    p.phase = -1;
    model.place_sector(p);
  endfunction

  function automatic int first_cycle(sector_plan p);
    return p.first_bit / 6;
  endfunction

  function automatic int end_cycle(sector_plan p);
    return p.data_end_bit / 6;
  endfunction

  // Register reads 50 cycles apart, returns the next free cycle
  function automatic int schedule_reads(int cycle, int addresses [$], string what = "");
    foreach (addresses[i])
      schedule_read(cycle + 50 * i, addresses[i], what);
    return cycle + 50 * addresses.size();
  endfunction

  function automatic void describe_sectors();
    foreach (model.sectors[i])
      progress($sformatf("  sector %0d: mark cycle %0d phase %0d %s%s%s%s f-blocks %0d id %h%h%h%h",
                         i, model.sectors[i].mark_cycle, model.sectors[i].first_bit % 6,
                         model.sectors[i].coasted ? "coasted " : "found ",
                         model.sectors[i].ds_missing ? "no-DS " : "", model.sectors[i].cut_short ? "cut " : "",
                         model.sectors[i].aborted ? "aborted " : "", count_erased(model.sectors[i]),
                         model.sectors[i].id[0], model.sectors[i].id[1], model.sectors[i].id[2], model.sectors[i].id[3]));
  endfunction

  function automatic int count_erased(sector_record s);
    int f;
    f = 0;
    for (int k = 0; k < BLOCKS; k++)
      if (k >= s.blocks || s.block_erased[k])
        f++;
    return f;
  endfunction

  // ---------------------------------------------------------------------
  // Workload: sectors back to back at the correction limit

  task automatic test_workload();
    sector_plan p [7];
    int cycle;
    int group;

    start_chip();
    progress("workload: seven sectors back to back, every codeword at its correction limit");
    spi_write(CONTROL, 16'h0019);
    spi_check(CONTROL);
    begin_stream(20);
    for (int i = 0; i < 7; i++) begin
      p[i] = new_sector();
      p[i].phase = i % 6;
      case (i)
        0: p[i].add_errors(8);
        1: for (int k = 40; k < 56; k++) erase(p[i], k, 0);
        2: begin erase_random(p[i], 3, 2); p[i].add_errors(6); end
        3: begin erase_random(p[i], 2, 1); erase_random(p[i], 3, 0); p[i].add_errors(5); end
        4: begin erase_random(p[i], 1, 0); p[i].add_errors(7); end
        5: begin erase_random(p[i], 8, 0); erase_random(p[i], 8, 2); end
        default: begin erase_random(p[i], 2, 2); p[i].add_errors(7); end
      endcase
      model.place_sector(p[i]);
    end
    cycle = first_cycle(p[3]) + 2700;
    cycle = schedule_reads(cycle, '{'h21, 'h22, 'h23, 'h24, 'h25, 'h20, 'h26, 'h11, 'h12, 'h13, 'h14, 'h10, 'h15});
    cycle = end_cycle(p[6]) + 1150;
    cycle = schedule_reads(cycle, '{'h21, 'h22, 'h23, 'h24, 'h25, 'h20, 'h26, 'h11, 'h12, 'h13, 'h14, 'h15});
    schedule_write(cycle + 50, IRQ_CLEAR, 16'h0007);
    cycle = schedule_reads(cycle + 60, '{'h20});
    end_stream(cycle - end_cycle(p[6]) + 60);
    run_stream("workload");

    // figures
    group = group_cycles_worst;
    check(group > 0 && group <= 256, $sformatf("GROUP_CYCLES_MAX %0d within 256", group));
    check(worst_latency > 0 && worst_latency <= 1600, $sformatf("sector latency %0d within 1,600", worst_latency));
    check(worst_latency >= group + 484 && worst_latency <= 4 * group + 660,
          $sformatf("GROUP_CYCLES_MAX %0d agrees with the port latency %0d", group, worst_latency));
    check(worst_mark_acq == 4, $sformatf("mark to rd_acq %0d rd_clk edges", worst_mark_acq));
    for (int ph = 0; ph < 6; ph++)
      check(phase_seen[ph], $sformatf("a found mark at phase %0d", ph));
    $display("FIGURE group_cycles %0d", group);
    $display("FIGURE sector_latency_cycles %0d", worst_latency);
    $display("FIGURE mark_acq_cycles %0d", worst_mark_acq);
  endtask

  // ---------------------------------------------------------------------
  // Correction limits and beyond

  task automatic test_limits();
    sector_plan p [6];
    int cycle;

    start_chip();
    progress("limits: f = 16, f = 17, cut short, e = 9, f = 15 with one error, f = 13 with two");
    spi_write(CONTROL, 16'h0011);
    begin_stream(20);
    for (int i = 0; i < 6; i++) begin
      p[i] = new_sector();
      case (i)
        0: erase_random(p[i], 16, 0);
        1: begin erase_random(p[i], 17, 0); p[i].expect_exact = 0; end
        2: begin p[i].cut_block = 40; p[i].expect_exact = 0; end
        3: begin
          for (int cw = 0; cw < CODEWORDS; cw++)
            p[i].add_error_in_codeword(cw, (cw % 2) ? 9 : 8);
          p[i].expect_exact = 0;
        end
        4: begin erase_random(p[i], 15, 0); p[i].add_errors(1); p[i].expect_exact = 0; end
        default: begin erase_random(p[i], 13, 2); p[i].add_errors(2); p[i].expect_exact = 0; end
      endcase
      if (i == 0)
        p[i].phase = 3;
      model.place_sector(p[i]);
    end
    cycle = first_cycle(p[2]) + 2000;
    cycle = schedule_reads(cycle, '{'h20, 'h21, 'h22, 'h23, 'h24, 'h25});
    cycle = first_cycle(p[4]) + 2000;
    cycle = schedule_reads(cycle, '{'h20, 'h21, 'h22, 'h23, 'h24});
    cycle = end_cycle(p[5]) + 1150;
    cycle = schedule_reads(cycle, '{'h20, 'h21, 'h22, 'h23, 'h24, 'h25, 'h26, 'h11, 'h12});
    end_stream(cycle - end_cycle(p[5]) + 60);
    run_stream("limits");
  endtask

  // ---------------------------------------------------------------------
  // Coasting, window, return to search, phases

  task automatic test_coast();
    sector_plan a;
    sector_plan b;
    sector_plan s [$];
    sector_plan p;
    int cycle;

    start_chip();
    progress("coast: a destroyed mark before a sector at another phase, coast limit, window edges");
    begin_stream(20);
    a = new_sector();
    a.phase = 2;
    a.add_errors(3);
    model.place_sector(a);

    // coasted sector three bits late, read and corrected
    b = new_sector();
    b.sm_destroy = 1;
    b.gap_bits = 3;
    b.add_errors(4);
    model.place_sector(b);
    schedule_write(first_cycle(b) + 2000, SECTOR_PERIOD, 700);
    schedule_reads(first_cycle(b) + 2100, '{'h10, 'h11, 'h12});

    // found at the new phase, then misses up to the coast limit
    p = short_sector();
    model.place_sector(p);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[0]) + 700, 0);
    s.push_back(p);
    for (int i = 0; i < 3; i++) begin
      p = short_sector();
      p.sm_destroy = 1;
      place_at(p, first_cycle(s[s.size() - 1]) + 700, 0);
      s.push_back(p);
    end
    schedule_reads(first_cycle(s[3]) + 300, '{'h10, 'h12});
    schedule_reads(first_cycle(s[4]) + 400, '{'h11, 'h12});

    // search again, then the window edges
    p = short_sector();
    place_at(p, first_cycle(s[4]) + 1033, 4);
    s.push_back(p);
    schedule_reads(first_cycle(p) + 200, '{'h10, 'h11});
    p = short_sector();
    place_at(p, first_cycle(s[5]) + 696, 4);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[6]) + 704, 4);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[7]) + 705, 1);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[7]) + 1400, 3);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[9]) + 700, 0);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[10]) + 701, 1);
    s.push_back(p);
    cycle = first_cycle(p) + 1300;
    cycle = schedule_reads(cycle, '{'h11, 'h12, 'h21, 'h22});
    end_stream(cycle - first_cycle(p) + 40);
    run_stream("coast");
  endtask

  // ---------------------------------------------------------------------
  // Bit slips inside blocks

  task automatic test_slip();
    sector_plan p;

    start_chip();
    progress("slip: channel bits inserted and deleted inside blocks");
    begin_stream(20);

    p = new_sector();
    p.add_slip(5, 100, 1);
    p.add_slip(17, 30, 0);
    p.add_slip(33, 50, 1);
    p.add_slip(33, 120, 1);
    p.add_slip(48, 10, 0);
    p.add_slip(48, 100, 0);
    p.add_slip(48, 200, 0);
    p.add_slip(60, 239, 1);
    p.add_slip(71, 0, 0);
    p.add_slip(90, 5, 1);
    p.add_slip(90, 60, 1);
    p.add_slip(90, 180, 1);
    p.add_slip(119, 150, 1);
    model.place_sector(p);

    p = new_sector();
    p.add_slip(10, 20, 1);
    p.add_slip(10, 21, 1);
    p.add_slip(10, 22, 1);
    p.add_slip(20, 3, 0);
    p.add_slip(20, 90, 0);
    p.add_slip(30, 7, 1);
    erase(p, 31, 2);
    p.add_slip(100, 44, 1);
    p.add_slip(110, 200, 0);
    erase_random(p, 3, 0);
    erase_random(p, 2, 2);
    model.place_sector(p);
    schedule_reads(end_cycle(p) + 1150, '{'h21, 'h22, 'h23, 'h24});
    end_stream(1400);
    run_stream("slip");
  endtask

  // ---------------------------------------------------------------------
  // Sector starts while a sector is open

  task automatic test_open();
    sector_plan s [4];
    int cycle;

    start_chip();
    progress("open: found and coasted starts in mid-data, a start in the last block");
    spi_write(CONTROL, 16'h0019);
    spi_write(SECTOR_PERIOD, 16'd3000);
    begin_stream(20);

    // found sector whose data stops at block 60, closed by a coasted start in block 65
    s[0] = new_sector();
    s[0].end_block = 60;
    s[0].add_errors(2);
    place_at(s[0], 30, 1);

    // coasted sector at the predicted place, closed by a found mark in block 65
    s[1] = new_sector();
    s[1].sm_destroy = 1;
    s[1].end_block = 60;
    place_at(s[1], first_cycle(s[0]) + 3000, 1);
    schedule_write(first_cycle(s[1]) + 500, SECTOR_PERIOD, 5350);

    // whole sector except block 119, closed by a found mark while block 119 decodes
    s[2] = new_sector();
    s[2].end_block = 119;
    s[2].add_errors(3);
    erase_random(s[2], 2, 0);
    place_at(s[2], first_cycle(s[1]) + 3000, 4);
    schedule_write(first_cycle(s[2]) + 500, SECTOR_PERIOD, 5400);
    schedule_reads(first_cycle(s[2]) + 600, '{'h10, 'h11, 'h12, 'h21, 'h22, 'h24});

    // the sector that closes it ends normally
    s[3] = new_sector();
    s[3].add_errors(4);
    place_at(s[3], first_cycle(s[2]) + 5350, 0);
    cycle = end_cycle(s[3]) + 1150;
    cycle = schedule_reads(cycle, '{'h20, 'h21, 'h22, 'h23, 'h24, 'h11, 'h12, 'h13, 'h14});
    end_stream(cycle - end_cycle(s[3]) + 60);
    run_stream("open");
  endtask

  // ---------------------------------------------------------------------
  // SPI, registers and interrupts

  task automatic test_spi();
    logic [15:0] value;
    sector_plan p;
    sector_plan s [$];
    int unused [$];

    // a transfer while rst_n is low is ignored
    rst_n = 0;
    #150.0;
    read_monitor_on = 1;
    bus_monitor_on = 1;
    progress("spi: transfer during rst_n, first transfer after rst_n");
    spi_transfer(0, MARK_THRESHOLD, 16'h0009, value);
    #100.0;
    rst_n = 1;
    reset_mirror();
    clear_score();
    unsettle_irq(50.0 * core_period);
    #100.0;
    spi_write(FLYWHEEL, 16'h0013);
    spi_expect(FLYWHEEL, 16'h0013, "in the second transfer after rst_n");

    // reset values, with rd_lock low and then high
    idle_lock = 0;
    #200.0;
    spi_expect('h00, 16'h5ca0);
    spi_expect(CONTROL, 16'h0001);
    spi_expect(MARK_THRESHOLD, 16'h0004, "after a write during rst_n");
    spi_expect(SECTOR_PERIOD, 16'd5400);
    spi_expect(IRQ_CLEAR, 16'h0000);
    for (int a = 'h10; a <= 'h15; a++)
      spi_expect(a, 16'h0000, "after rst_n");
    for (int a = 'h20; a <= 'h26; a++)
      spi_expect(a, 16'h0000, "after rst_n");
    idle_lock = 1;
    #200.0;
    spi_expect('h10, 16'h0004, "with rd_lock high");

    // unused addresses and bits, read-only registers
    progress("spi: unused addresses, unused bits, read-only registers, abandoned transfers");
    unused = '{'h06, 'h07, 'h08, 'h0f, 'h16, 'h1f, 'h27, 'h2f, 'h30, 'h41, 'h55, 'h7f};
    foreach (unused[i]) begin
      spi_write(unused[i], 16'hffff);
      spi_expect(unused[i], 16'h0000, "at an unused address");
    end
    spi_write(CONTROL, 16'hffc0);
    spi_expect(CONTROL, 16'h0000, "with bits 15 to 6 written");
    spi_write(MARK_THRESHOLD, 16'hffff);
    spi_expect(MARK_THRESHOLD, 16'h003f);
    spi_write(FLYWHEEL, 16'hffff);
    spi_expect(FLYWHEEL, 16'h00ff);
    spi_write(SECTOR_PERIOD, 16'ha5c3);
    spi_expect(SECTOR_PERIOD, 16'ha5c3);
    spi_write('h00, 16'h1234);
    spi_expect('h00, 16'h5ca0, "after a write to a read-only register");
    spi_write('h21, 16'h5555);
    spi_expect('h21, 16'h0000, "after a write to a read-only register");
    spi_write('h11, 16'h5555);
    spi_expect('h11, 16'h0000, "after a write to a read-only register");
    spi_write(MARK_THRESHOLD, 16'h0004);
    spi_write(FLYWHEEL, 16'h0024);
    spi_write(CONTROL, 16'h0001);
    spi_transfer(0, MARK_THRESHOLD, 16'h0007, value, 24);
    spi_transfer(0, MARK_THRESHOLD, 16'h0007, value, 10);
    spi_expect(MARK_THRESHOLD, 16'h0004, "after abandoned writes");
    spi_transfer(1, SECTOR_PERIOD, 16'h0000, value, 17);
    spi_expect(SECTOR_PERIOD, 16'ha5c3, "after an abandoned read");

    // write and read back right after each soft reset
    progress("spi: write and read back after each soft reset");
    spi_write_with_checks(CONTROL, 16'h0003);
    spi_expect(CONTROL, 16'h0003);
    spi_write(CONTROL, 16'h0001);
    spi_write(SECTOR_PERIOD, 16'd700);
    spi_expect(SECTOR_PERIOD, 16'd700, "after a read soft reset");
    spi_write_with_checks(CONTROL, 16'h0005);
    spi_expect(CONTROL, 16'h0005);
    spi_write_with_checks(CONTROL, 16'h0001);
    spi_write(MARK_THRESHOLD, 16'h0004);
    spi_expect(MARK_THRESHOLD, 16'h0004, "after a core soft reset");
    spi_write_with_checks(CONTROL, 16'h0007);
    spi_write(FLYWHEEL, 16'h0024);
    spi_expect(FLYWHEEL, 16'h0024, "during both soft resets");
    spi_write_with_checks(CONTROL, 16'h0001);
    spi_write(CONTROL, 16'h0009);
    spi_expect(CONTROL, 16'h0009, "after both soft resets");
    for (int a = 'h10; a <= 'h15; a++)
      spi_expect(a, (a == 'h10) ? 16'h0004 : 16'h0000, "after the soft resets");

    // interrupts over a stream of short sectors
    progress("spi: interrupt enables, pending bits and clears");
    begin_stream(20);
    for (int i = 0; i < 7; i++) begin
      p = short_sector();
      if (i == 0)
        place_at(p, 30, 1);
      else
        place_at(p, first_cycle(s[i - 1]) + 700, 1);
      s.push_back(p);
    end
    schedule_write(first_cycle(s[2]) + 650, IRQ_CLEAR, 16'h0001);
    schedule_reads(first_cycle(s[2]) + 670, '{'h20, 'h11, 'h13, 'h14});
    schedule_write(first_cycle(s[3]) + 650, CONTROL, 16'h0011);
    schedule_reads(first_cycle(s[3]) + 670, '{'h20, 'h21, 'h22, 'h24});
    schedule_write(first_cycle(s[4]) + 650, IRQ_CLEAR, 16'h0002);
    schedule_reads(first_cycle(s[4]) + 670, '{'h20, 'h23, 'h25, 'h26});
    schedule_write(first_cycle(s[5]) + 600, CONTROL, 16'h0039);
    schedule_write(first_cycle(s[5]) + 650, IRQ_CLEAR, 16'h0007);
    schedule_reads(first_cycle(s[5]) + 670, '{'h20, 'h05, 'h10, 'h12});
    schedule_write(first_cycle(s[6]) + 650, IRQ_CLEAR, 16'h0004);
    schedule_reads(first_cycle(s[6]) + 1200, '{'h20, 'h21, 'h22});
    end_stream(1400);
    fork
      read_across_burst_end(6, 1030);
    join_none
    run_stream("spi");
  endtask

  // Read SECTORS_STREAMED late in a burst. The count rises during the transfer, after the snapshot has frozen.
  task automatic read_across_burst_end(int burst, int word);
    logic [15:0] value;
    int previous_count;
    real lead;

    do
      @(negedge core_clk);
    while (!(burst_next == burst && burst_active && burst_buffer.size() >= word));
    previous_count = score_streamed;
    progress($sformatf("spi: SECTORS_STREAMED read across the end of burst %0d", burst));
    spi_transfer(1, 'h21, 16'h0000, value);
    lead = (burst_end_time + 1.5 * core_period) - spi_select_time;
    check(bursts_done > 0 && lead > 60.0 && lead < 300.0,
          $sformatf("SECTORS_STREAMED counts %0.1f ns after spi_csn falls, inside the transfer", lead));
    check(value == 16'(previous_count), $sformatf("SECTORS_STREAMED reads %0d from the fall of spi_csn, not %0d", previous_count, value));
  endtask

  // ---------------------------------------------------------------------
  // Configuration taking effect, overrun

  task automatic test_config();
    sector_plan p;
    sector_plan s [$];
    int cycle;

    start_chip();
    progress("config: threshold, window, coast limit, read enable, period, overrun");
    spi_write(MARK_THRESHOLD, 16'h0002);
    spi_write(SECTOR_PERIOD, 16'd700);
    begin_stream(20);

    // threshold 2 then 4
    p = short_sector();
    p.sm_flips = 3;
    place_at(p, 30, 0);
    s.push_back(p);
    p = short_sector();
    p.sm_flips = 2;
    place_at(p, first_cycle(s[0]) + 500, 1);
    s.push_back(p);
    p = short_sector();
    p.sm_flips = 2;
    place_at(p, first_cycle(s[1]) + 700, 1);
    s.push_back(p);
    schedule_write(first_cycle(s[2]) + 300, MARK_THRESHOLD, 4);
    p = short_sector();
    p.sm_flips = 4;
    place_at(p, first_cycle(s[2]) + 700, 1);
    s.push_back(p);
    p = short_sector();
    p.sm_flips = 5;
    place_at(p, first_cycle(s[3]) + 700, 1);
    s.push_back(p);

    // window 2 and coast limit 1
    schedule_write(first_cycle(s[4]) + 300, FLYWHEEL, 16'h0012);
    p = short_sector();
    place_at(p, first_cycle(s[4]) + 702, 1);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[5]) + 697, 1);
    s.push_back(p);
    p = short_sector();
    p.sm_destroy = 1;
    place_at(p, first_cycle(s[5]) + 1400, 1);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[7]) + 900, 2);
    s.push_back(p);

    // coast limit 0
    schedule_write(first_cycle(s[8]) + 300, FLYWHEEL, 16'h0004);
    p = short_sector();
    p.sm_destroy = 1;
    place_at(p, first_cycle(s[8]) + 700, 2);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[9]) + 800, 3);
    s.push_back(p);

    // read enable off and on
    schedule_write(first_cycle(s[10]) + 300, CONTROL, 16'h0000);
    p = short_sector();
    place_at(p, first_cycle(s[10]) + 700, 3);
    s.push_back(p);
    schedule_reads(first_cycle(s[11]) + 200, '{'h10, 'h11});
    schedule_write(first_cycle(s[11]) + 400, CONTROL, 16'h0021);
    p = short_sector();
    place_at(p, first_cycle(s[11]) + 700, 3);
    s.push_back(p);

    // a new period at the next sector start
    schedule_write(first_cycle(s[12]) + 300, SECTOR_PERIOD, 900);
    p = short_sector();
    place_at(p, first_cycle(s[12]) + 700, 4);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[13]) + 900, 4);
    s.push_back(p);

    // sectors faster than the bursts: one overrun
    schedule_write(first_cycle(s[14]) + 300, SECTOR_PERIOD, 321);
    p = short_sector();
    place_at(p, first_cycle(s[14]) + 900, 5);
    s.push_back(p);
    for (int i = 0; i < 4; i++) begin
      p = short_sector();
      place_at(p, first_cycle(s[s.size() - 1]) + 321, 5);
      s.push_back(p);
    end
    schedule_write(first_cycle(p) + 200, CONTROL, 16'h0020);

    // overrun still pending with its enable cleared again, so irq must fall
    schedule_write(first_cycle(p) + 1500, CONTROL, 16'h0000);
    cycle = first_cycle(p) + 2600;
    cycle = schedule_reads(cycle, '{'h26, 'h20, 'h21, 'h22, 'h11, 'h12, 'h10});
    end_stream(cycle - first_cycle(p) + 40);
    run_stream("config");
  endtask

  // ---------------------------------------------------------------------
  // Read-domain reset

  task automatic stream_after_configuration(string name);
    sector_plan p;
    sector_plan s [$];
    begin_stream(20);
    p = short_sector();
    p.sm_flips = 3;
    place_at(p, 30, 0);
    s.push_back(p);
    p = short_sector();
    p.sm_flips = 1;
    place_at(p, first_cycle(s[0]) + 400, 2);
    s.push_back(p);
    for (int i = 0; i < 2; i++) begin
      p = short_sector();
      place_at(p, first_cycle(s[s.size() - 1]) + 700, 2);
      s.push_back(p);
    end
    end_stream(1200);
    run_stream(name);
  endtask

  task automatic test_reset_read();
    sector_plan p;
    sector_plan q;
    int cycle;
    int assert_cycle;
    int release_cycle;
    int offsets [4] = '{0, 3, 5, 6};
    real delays [4] = '{3.0, 11.0, 17.5, 23.0};

    start_chip();
    progress("reset_read: configure while the read domain is held in soft reset");
    spi_write_with_checks(CONTROL, 16'h0003);
    spi_expect(CONTROL, 16'h0003);
    spi_write(SECTOR_PERIOD, 16'd700);
    spi_write(SECTOR_PERIOD, 16'd700);
    spi_write(MARK_THRESHOLD, 16'h0002);
    spi_write(MARK_THRESHOLD, 16'h0002);
    spi_write(CONTROL, 16'h0001);
    spi_write(FLYWHEEL, 16'h0024);
    spi_expect(FLYWHEEL, 16'h0024, "after a read soft reset");
    stream_after_configuration("configured in soft reset");

    progress("reset_read: configure after rst_n with rd_clk stopped");
    @(posedge rd_clk);
    #2.0;
    rst_n = 0;
    #100.5;
    rst_n = 1;
    rd_clk_run = 0;
    reset_mirror();
    clear_score();
    #100.0;
    spi_write(SECTOR_PERIOD, 16'd700);
    spi_write(SECTOR_PERIOD, 16'd700);
    spi_write(MARK_THRESHOLD, 16'h0002);
    spi_write(MARK_THRESHOLD, 16'h0002);
    spi_expect(SECTOR_PERIOD, 16'd700);
    #500.0;
    rd_clk_run = 1;
    stream_after_configuration("configured with rd_clk stopped");

    // soft reset in mid-sector, the next sector in the first cycle after release
    progress("reset_read: soft reset in mid-sector at several word offsets");
    spi_write(SECTOR_PERIOD, 16'd5400);
    spi_write(MARK_THRESHOLD, 16'h0004);
    begin_stream(20);
    cycle = 30;
    for (int i = 0; i < 4; i++) begin
      p = new_sector();
      p.end_block = 4;
      place_at(p, cycle, i);
      assert_cycle = p.block_first_bit[3] / 6 + offsets[i];
      release_cycle = assert_cycle + 50;
      schedule_write(assert_cycle, CONTROL, 16'h0003, delays[i]);
      schedule_write(release_cycle, CONTROL, 16'h0001, 5.0);
      schedule_write(release_cycle + 50, FLYWHEEL, 16'h0024);
      schedule_read(release_cycle + 60, FLYWHEEL, "after a read soft reset");
      q = new_sector();
      q.add_errors(3);
      place_at(q, release_cycle + 3, 0);
      if (i == 1)
        schedule_reads(first_cycle(q) + 2000, '{'h11, 'h12, 'h13, 'h14, 'h15, 'h21});
      cycle = first_cycle(q) + 5400;
    end
    end_stream(1400);
    run_stream("read reset");
  endtask

  // ---------------------------------------------------------------------
  // Core-domain reset

  task automatic test_reset_core();
    sector_plan s [4];
    int assert_cycle;

    start_chip();
    progress("reset_core: core soft reset in mid-burst and while a sector is decoded");
    spi_write(CONTROL, 16'h0009);
    begin_stream(20);
    s[0] = new_sector();
    s[0].add_errors(4);
    s[0].phase = 1;
    model.place_sector(s[0]);
    s[1] = new_sector();
    s[1].add_errors(2);
    model.place_sector(s[1]);
    schedule_write(first_cycle(s[1]) + 2000, SECTOR_PERIOD, 700);

    // mid-burst of sector 0 while sector 1 streams in
    assert_cycle = end_cycle(s[0]) + 700;
    schedule_write(assert_cycle, CONTROL, 16'h000d, 9.0);
    schedule_write(assert_cycle + 50, CONTROL, 16'h0009, 15.0);
    schedule_write(assert_cycle + 100, MARK_THRESHOLD, 16'h0004);
    schedule_reads(assert_cycle + 150, '{MARK_THRESHOLD, 'h21, 'h20, 'h24, 'h25}, "after a core soft reset");
    schedule_reads(end_cycle(s[1]) - 200, '{'h15}, "after a core soft reset");

    // while sector 2 is being filled
    s[2] = short_sector();
    model.place_sector(s[2]);
    assert_cycle = first_cycle(s[2]) + 150;
    schedule_write(assert_cycle, CONTROL, 16'h000d, 21.0);
    schedule_write(assert_cycle + 50, CONTROL, 16'h0009, 2.0);
    schedule_write(assert_cycle + 100, SECTOR_PERIOD, 5400);
    schedule_read(assert_cycle + 150, SECTOR_PERIOD, "after a core soft reset");

    // the next sector must decode
    s[3] = new_sector();
    s[3].add_errors(5);
    erase_random(s[3], 4, 0);
    place_at(s[3], first_cycle(s[2]) + 700, 3);
    schedule_reads(end_cycle(s[3]) + 1150, '{'h20, 'h21, 'h22, 'h23, 'h24, 'h25, 'h15, 'h11});
    end_stream(1700);
    run_stream("core reset");
  endtask

  // ---------------------------------------------------------------------
  // rst_n and both soft resets together

  task automatic test_reset_all();
    sector_plan s [6];
    int reset_cycle;
    int joint_cycle;

    start_chip();
    progress("reset_all: rst_n in mid-traffic, both soft resets together, rst_n over soft resets");
    begin_stream(20);
    s[0] = new_sector();
    s[0].add_errors(4);
    place_at(s[0], 30, 2);
    s[1] = new_sector();
    s[1].end_block = 10;
    model.place_sector(s[1]);

    // rst_n at its minimum length
    reset_cycle = first_cycle(s[1]) + 600;
    schedule_chip_reset(reset_cycle, 9.3, 16'h0019);
    s[2] = new_sector();
    s[2].add_errors(6);
    place_at(s[2], reset_cycle + 7, 3);

    // both soft resets together
    s[3] = new_sector();
    s[3].end_block = 14;
    model.place_sector(s[3]);
    joint_cycle = first_cycle(s[3]) + 676;
    schedule_write(joint_cycle, CONTROL, 16'h001f, 13.1);
    schedule_write(joint_cycle + 50, CONTROL, 16'h0019, 4.0);
    schedule_write(joint_cycle + 100, MARK_THRESHOLD, 16'h0004);
    schedule_reads(joint_cycle + 150, '{MARK_THRESHOLD, 'h11, 'h21}, "after both soft resets");
    s[4] = new_sector();
    erase_random(s[4], 6, 1);
    s[4].add_errors(5);
    place_at(s[4], joint_cycle + 53, 4);

    // rst_n while both soft resets are held
    joint_cycle = end_cycle(s[4]) + 1200;
    schedule_write(joint_cycle, CONTROL, 16'h0007, 6.0);
    reset_cycle = joint_cycle + 60;
    schedule_chip_reset(reset_cycle, 21.7, 16'h0009);
    s[5] = short_sector();
    place_at(s[5], reset_cycle + 7, 5);
    schedule_reads(first_cycle(s[5]) + 1300, '{'h11, 'h21, 'h24, 'h20});
    end_stream(1500);
    run_stream("chip reset");

    test_mode_capture();
    start_chip();
    spi_write(MARK_THRESHOLD, 16'h0005);
    spi_expect(MARK_THRESHOLD, 16'h0005, "after test mode");
    spi_expect('h11, 16'h0000, "after test mode");
  endtask

  // Switch test_mode while every clock is low, so that no clock mux makes an edge
  task automatic enter_test_mode();
    rd_clk_run = 0;
    #30.0;
    @(negedge core_clk);
    #1.0;
    test_mode = 1;
    rd_follows_core = 1;
  endtask

  task automatic leave_test_mode();
    rd_follows_core = 0;
    @(negedge core_clk);
    @(negedge core_clk);
    #1.0;
    test_mode = 0;
    rd_clk_run = 1;
  endtask

  // Stop core_clk one edge after a burst ends, where the burst is counted at the next edge, and apply rst_n
  task automatic reset_as_burst_ends(int counted);
    wait (bursts_done > counted);
    @(posedge core_clk);
    core_clk_run = 0;
    @(negedge core_clk);
    #2.0;
    progress("reset_all: rst_n with core_clk stopped as the burst ends");
    read_monitor_on = 0;
    bus_monitor_on = 0;
    rst_n = 0;
    #100.0;
    rst_n = 1;
    reset_mirror();
    clear_score();
    #10.0;
    core_clk_run = 1;
    repeat (4) @(posedge core_clk);
    #1.0;
    read_monitor_on = 1;
    bus_monitor_on = 1;
  endtask

  // In test mode core_clk clocks every domain and rst_n acts directly
  task automatic test_mode_capture();
    sector_plan p;
    int counted;

    progress("reset_all: a sector and its burst in test mode, read domain on core_clk");
    read_monitor_on = 0;
    bus_monitor_on = 0;
    enter_test_mode();
    rst_n = 0;
    #20.0;
    check(!rd_gate && !rd_acq && !rd_sector && !ob_clk && ob_data == 0 && !irq && !spi_miso,
          "outputs low with rst_n low in test mode");
    #80.0;
    rst_n = 1;
    reset_mirror();
    clear_score();
    #50.0;
    read_monitor_on = 1;
    bus_monitor_on = 1;

    counted = bursts_done;
    fork
      reset_as_burst_ends(counted);
    join_none

    // run a short sector with rd_clk copying core_clk, so the stream checks work as in functional mode
    // Give the model one core_clk cycle per read cycle, because core_clk now clocks the read domain.
    keep_flywheel = 1;
    model.core_period_ns = 25.0;
    begin_stream(20);
    p = short_sector();
    place_at(p, 30, 2);
    end_stream(300);
    run_stream("test mode");
    keep_flywheel = 0;
    model.core_period_ns = core_period;
    check(bursts_done > counted, "a burst in test mode");

    // check that the counters read 0, also for a burst that ended just before rst_n
    leave_test_mode();
    #200.0;
    progress("reset_all: registers after rst_n in test mode");
    for (int a = 'h20; a <= 'h26; a++)
      spi_expect(a, 16'h0000, "after rst_n in test mode as a burst ended");
    spi_expect('h11, 16'h0000, "after rst_n in test mode");
  endtask

  // ---------------------------------------------------------------------
  // Erasures, ID copies, missing data sync

  task automatic test_defect();
    sector_plan s [5];
    int first;

    start_chip();
    progress("defect: rd_defect and rd_lock erasures, ID copies, missing data sync");
    begin_stream(20);

    // erasures of every kind
    s[0] = new_sector();
    erase(s[0], 0, 0);
    s[0].avoid[70] = 1;
    s[0].avoid[71] = 1;
    s[0].avoid[90] = 1;
    erase_random(s[0], 4, 0);
    erase_random(s[0], 2, 1);
    s[0].add_errors(3);
    place_at(s[0], 30, 4);
    s[0].flag_from.push_back(s[0].block_first_bit[71] - 25);
    s[0].flag_to.push_back(s[0].block_first_bit[71] - 24);
    s[0].flag_kind.push_back(0);
    s[0].flag_from.push_back(s[0].block_first_bit[90] - 12);
    s[0].flag_to.push_back(s[0].block_first_bit[90] - 12);
    s[0].flag_kind.push_back(0);
    schedule_write(first_cycle(s[0]) + 2000, SECTOR_PERIOD, 700);

    // first good copy wins
    s[1] = short_sector();
    s[1].crc_corrupt[0] = 1;
    s[1].id[2][3] = s[1].id[1][3] + 8'd100;
    s[1].id[2][0] = 8'h77;
    model.place_sector(s[1]);
    schedule_reads(first_cycle(s[1]) + 400, '{'h13, 'h14});

    // no good copy
    s[2] = short_sector();
    s[2].am_destroy[0] = 1;
    s[2].crc_corrupt[1] = 1;
    place_at(s[2], first_cycle(s[1]) + 700, 4);
    first = s[2].first_bit;
    s[2].flag_from.push_back(first + 354);
    s[2].flag_to.push_back(first + 390);
    s[2].flag_kind.push_back(1);
    schedule_reads(first_cycle(s[2]) + 400, '{'h13, 'h14});

    // copy 1 found with one bit wrong, copy 2 missing
    s[3] = short_sector();
    s[3].am_flips[0] = 1;
    s[3].am_destroy[1] = 1;
    s[3].id[2][1] = 8'h3c;
    place_at(s[3], first_cycle(s[2]) + 700, 4);
    schedule_write(first_cycle(s[3]) + 300, SECTOR_PERIOD, 5400);
    schedule_reads(first_cycle(s[3]) + 400, '{'h13, 'h14});

    // rd_lock low over whole blocks
    s[4] = new_sector();
    erase_random(s[4], 3, 1);
    erase_random(s[4], 4, 0);
    erase_random(s[4], 3, 2);
    s[4].avoid[100] = 1;
    s[4].avoid[101] = 1;
    s[4].add_errors(2);
    place_at(s[4], first_cycle(s[3]) + 700, 4);
    s[4].flag_from.push_back(s[4].block_first_bit[100] + 10);
    s[4].flag_to.push_back(s[4].block_first_bit[101] + 100);
    s[4].flag_kind.push_back(1);
    schedule_reads(end_cycle(s[4]) + 1150, '{'h21, 'h22, 'h23, 'h24, 'h11, 'h13, 'h14});
    end_stream(1500);
    run_stream("defect");
  endtask

  // ---------------------------------------------------------------------
  // Good ID copies in the trailer

  task automatic test_id_copies();
    sector_plan s [$];
    sector_plan p;
    int expected [9] = '{3, 2, 2, 1, 1, 0, 0, 0, 2};
    int first;

    start_chip();
    progress("id_copies: sectors with 3, 2, 1 and 0 good ID copies, broken by CRC and by AM");
    spi_write(SECTOR_PERIOD, 16'd1400);
    first = bursts_done;
    begin_stream(20);
    for (int i = 0; i < 9; i++) begin
      p = (i < 8) ? short_sector() : new_sector();
      case (i)
        0: p.am_flips[1] = 1;
        1: p.crc_corrupt[0] = 1;
        2: p.am_destroy[2] = 1;
        3: begin p.am_destroy[0] = 1; p.crc_corrupt[2] = 1; end
        4: begin p.am_flips[0] = 2; p.crc_corrupt[1] = 1; p.id[2][3] = p.id[2][3] ^ 8'h3c; end
        5: for (int c = 0; c < 3; c++) p.crc_corrupt[c] = 1;
        6: for (int c = 0; c < 3; c++) p.am_destroy[c] = 1;
        7: begin p.am_destroy[1] = 1; p.crc_corrupt[0] = 1; p.crc_corrupt[2] = 1; end
        default: begin
          p.am_destroy[1] = 1;
          p.add_error_in_codeword(5, 9);
          for (int cw = 0; cw < CODEWORDS; cw++)
            if (cw != 5)
              p.add_error_in_codeword(cw, 4);
          p.expect_exact = 0;
        end
      endcase
      if (i == 0)
        place_at(p, 30, 1);
      else
        place_at(p, first_cycle(s[i - 1]) + 1400, i % 6);
      s.push_back(p);
    end
    schedule_write(first_cycle(s[7]) + 300, SECTOR_PERIOD, 5400);
    end_stream(1500);
    fork
      read_trailers(first, expected);
    join_none
    run_stream("id copies");

    // the count on the bus, independent of the bench's model
    foreach (expected[i]) begin
      logic [15:0] header;
      logic [15:0] trailer;
      int copy;
      check(model.sectors.size() > i && model.sectors[i].good_copies == expected[i],
            $sformatf("id_copies: the bench's model counts %0d good copies in sector %0d", expected[i], i));
      if (first + i >= seen_trailer.size()) begin
        check(0, $sformatf("id_copies: burst of sector %0d seen", i));
        continue;
      end
      header = seen_header[first + i];
      trailer = seen_trailer[first + i];
      copy = (i == 3) ? 1 : (i == 4) ? 2 : 0;
      check(trailer[14:13] == expected[i] && trailer[15] == (expected[i] > 0),
            $sformatf("id_copies: trailer %h of sector %0d holds %0d good copies", trailer, i, expected[i]));
      if (expected[i] > 0)
        check(header == {s[i].id[copy][1], s[i].id[copy][3]},
              $sformatf("id_copies: header %h of sector %0d from copy %0d", header, i, copy + 1));
      else
        check(header == 0, $sformatf("id_copies: header %h of sector %0d without a good copy", header, i));
    end
    check(seen_trailer.size() > first + 8 && seen_trailer[first + 8][9:5] == 1 && seen_trailer[first + 8][4:0] == 0,
          "id_copies: one uncorrectable codeword and no erasure in the last sector's trailer");
    spi_expect('h22, 16'd9, "after eight erased sectors and one with an uncorrectable codeword");
  endtask

  // Read LAST_TRAILER after each burst and compare it with the bus and the expected count
  task automatic read_trailers(int first, int expected [9]);
    logic [15:0] value;
    foreach (expected[i]) begin
      wait (bursts_done > first + i);
      #(20.0 * core_period);
      spi_transfer(1, 'h24, 16'h0000, value);
      progress($sformatf("id_copies: LAST_TRAILER %h after sector %0d", value, i));
      check(value == seen_trailer[first + i] && value[14:13] == expected[i],
            $sformatf("id_copies: LAST_TRAILER %h after sector %0d, bus %h, %0d good copies", value, i,
                      seen_trailer[first + i], expected[i]));
    end
  endtask

  // ---------------------------------------------------------------------
  // False sector marks and damaged address marks in SEARCH

  // Random RLL data with no window within the distance of SM, the seam with the data before included
  function automatic void push_data_clear_of_mark(int bits, int distance);
    int placed;
    placed = 0;
    while (placed < bits) begin
      int chunk;
      int start;
      bit clear;
      chunk = (bits - placed > 600) ? 600 : bits - placed;
      start = model.stream_bits.size();
      clear = 0;
      for (int attempt = 0; attempt < 50 && !clear; attempt++) begin
        model.push_random_rll(chunk);
        clear = 1;
        for (int position = start - 47; position + 48 <= model.stream_bits.size() && clear; position++)
          if (position >= 0 && model.distance48(position, SM_PATTERN) <= distance)
            clear = 0;
        if (!clear)
          while (model.stream_bits.size() > start)
            void'(model.stream_bits.pop_back());
      end
      check(clear, "stream plan: random data clear of the sector mark");
      placed += chunk;
    end
  endfunction

  // Place a sector whose data holds no window within the distance of SM, drawing new data until it does
  function automatic void place_clear_of_mark(sector_plan p, int distance);
    int start;
    int plans;
    start = model.stream_bits.size();
    plans = model.plans.size();
    for (int attempt = 0; attempt < 50; attempt++) begin
      bit clear;
      model.place_sector(p);
      clear = 1;
      for (int position = p.first_bit + 48; position + 47 <= p.data_end_bit && clear; position++)
        if (model.distance48(position, SM_PATTERN) <= distance)
          clear = 0;
      if (clear)
        return;
      while (model.stream_bits.size() > start)
        void'(model.stream_bits.pop_back());
      while (model.plans.size() > plans)
        void'(model.plans.pop_back());
      p.fill_payload();
    end
    check(0, "stream plan: sector data clear of the sector mark");
  endfunction

  function automatic int find_burst(int first, logic [15:0] header);
    for (int i = first; i < seen_header.size(); i++)
      if (seen_header[i] == header && seen_trailer[i][15])
        return i;
    return -1;
  endfunction

  // Return the flywheel to SEARCH with read_enable low for one transfer
  function automatic int back_to_search(int cycle);
    schedule_write(cycle, CONTROL, 16'h0000);
    schedule_write(cycle + 60, CONTROL, 16'h0001);
    return cycle + 100;
  endfunction

  // The bench's model must find the AMs of a damaged sector as planned, or the status checks mean nothing
  function automatic void check_damaged_model(sector_plan plan, int index);
    bit matched;
    matched = 0;
    foreach (model.sectors[i])
      if (model.sectors[i].plan == plan && !model.sectors[i].coasted) begin
        matched = 1;
        for (int c = 0; c < 3; c++)
          check(model.sectors[i].am_found[c] == !(plan.am_destroy[c] || plan.am_flips[c] > 1),
                $sformatf("false_mark: the model finds AM %0d of damaged sector %0d as planned", c + 1, index));
      end
    check(matched, $sformatf("false_mark: damaged sector %0d starts in the model", index));
  endfunction

  task automatic test_false_mark();
    int offsets [$];
    int phases [$];
    sector_plan real_sector [$];
    sector_plan next_sector [$];
    sector_plan damaged [4];
    sector_plan after_damaged [4];
    sector_plan p;
    int first;
    int cycle;
    int lost;

    start_chip();
    progress("false_mark: a false sector mark in SEARCH, then the real mark early, mid-sector and late, at six phases, then damaged AMs");
    watchdog_end += 6.0e6;
    worst_mark_acq = 0;
    for (int ph = 0; ph < 6; ph++)
      phase_seen[ph] = 0;
    first = bursts_done;
    keep_flywheel = 1;

    // Offsets in bits from the false mark's first bit to the real one's: just after the false sector's first
    // AM window, mid-sector and near a whole sector at every phase, and once each between the later windows
    // and after the data sync window.
    for (int ph = 0; ph < 6; ph++) begin
      offsets.push_back(192);
      offsets.push_back(16200);
      offsets.push_back(32280);
      for (int k = 0; k < 3; k++)
        phases.push_back(ph);
    end
    offsets.push_back(288);
    phases.push_back(1);
    offsets.push_back(443);
    phases.push_back(3);
    offsets.push_back(603);
    phases.push_back(5);

    begin_stream(20);
    cycle = 30;
    foreach (offsets[k]) begin
      int false_bit;
      int real_bit;

      // random data, a planted mark two to four bits off SM, random data up to the real mark
      push_data_clear_of_mark(6 * cycle + k % 6 - model.stream_bits.size(), 5);
      false_bit = model.stream_bits.size();
      model.push_pattern48(SM_PATTERN, 2 + k % 3);
      real_bit = false_bit + offsets[k];
      while (real_bit % 6 != phases[k])
        real_bit++;
      push_data_clear_of_mark(real_bit - model.stream_bits.size(), 5);

      // the real sector, then the next one at the predicted mark
      p = new_sector();
      p.add_errors(3);
      p.gap_bits = 0;
      p.phase = -1;
      model.place_sector(p);
      real_sector.push_back(p);
      schedule_expect(first_cycle(p) + 2000, 'h10, 16'h0001, 16'h0001, "in TRACK after the real mark");
      p = short_sector();
      place_at(p, first_cycle(real_sector[k]) + 5400, phases[k]);
      next_sector.push_back(p);
      schedule_expect(first_cycle(p) + 150, 'h10, 16'h00f3, 16'h0001, "in TRACK after the next mark, nothing missed");

      // Leave time for the real sector's burst, so that a false sector that streams finds a free buffer.
      cycle = back_to_search(first_cycle(p) + 250) + 700;
    end

    // Real sectors found in SEARCH with damaged AMs. The first AM found moves the flywheel to TRACK: the
    // second in sectors 0 and 1 (in 1 with a bad CRC), the third in sector 2. Sector 3 loses all three and
    // returns it to SEARCH.
    for (int d = 0; d < 4; d++) begin
      int decided;
      damaged[d] = new_sector();
      damaged[d].add_errors(2);
      case (d)
        0: begin
          damaged[d].am_destroy[0] = 1;
          damaged[d].id[2][3] = damaged[d].id[2][3] + 8'd50;
        end
        1: begin
          damaged[d].am_flips[0] = 2;
          damaged[d].crc_corrupt[1] = 1;
          damaged[d].id[2][1] = damaged[d].id[2][1] ^ 8'h5a;
          damaged[d].id[2][3] = damaged[d].id[2][3] + 8'd77;
        end
        2: begin
          damaged[d].am_destroy[0] = 1;
          damaged[d].am_flips[1] = 2;
          damaged[d].id[2][3] = damaged[d].id[2][3] + 8'd99;
        end
        default: begin
          damaged[d].am_destroy[0] = 1;
          damaged[d].am_flips[1] = 2;
          damaged[d].am_destroy[2] = 1;
        end
      endcase
      damaged[d].gap_bits = 6 * cycle + (2 + 3 * d) % 6 - model.stream_bits.size();
      damaged[d].phase = -1;
      place_clear_of_mark(damaged[d], 5);

      // READ_STATUS bit 0 before and after the AM that decides, whose last bit is bit 287 or 383, and in the
      // data field
      decided = ((d >= 2) ? 383 : 287) / 6 + CONFIRM_DELAY;
      schedule_expect(first_cycle(damaged[d]) + decided - 10, 'h10, 16'h0001, 16'h0000,
                      $sformatf("in CONFIRM before damaged sector %0d is decided", d));
      schedule_expect(first_cycle(damaged[d]) + decided + 50, 'h10, 16'h0001, (d < 3) ? 16'h0001 : 16'h0000,
                      $sformatf("after the deciding AM window of damaged sector %0d", d));
      schedule_expect(first_cycle(damaged[d]) + 3000, 'h10, 16'h0001, (d < 3) ? 16'h0001 : 16'h0000,
                      $sformatf("in the data field of damaged sector %0d", d));

      // The next sector stands at the predicted mark, its mark destroyed after sector 1 so that it is
      // coasted there. After sector 3 it stands 13 cycles late, where only SEARCH finds it.
      after_damaged[d] = short_sector();
      case (d)
        0: place_at(after_damaged[d], first_cycle(damaged[d]) + 5400 + 2, 4);
        1: begin
          after_damaged[d].sm_destroy = 1;
          after_damaged[d].gap_bits = damaged[d].first_bit + 6 * 5400 + 3 - model.stream_bits.size();
          after_damaged[d].phase = -1;
          model.place_sector(after_damaged[d]);
        end
        2: place_at(after_damaged[d], first_cycle(damaged[d]) + 5400, 5);
        default: place_at(after_damaged[d], first_cycle(damaged[d]) + 5400 + 13, 1);
      endcase
      schedule_expect(first_cycle(after_damaged[d]) + 150, 'h10, 16'h00f3, (d == 1) ? 16'h0013 : 16'h0001,
                      $sformatf("in TRACK after the sector that follows damaged sector %0d", d));
      cycle = back_to_search(first_cycle(after_damaged[d]) + 250);
    end
    end_stream(1500);
    run_stream("false mark");
    keep_flywheel = 0;

    // real sectors that stream with their ID
    lost = 0;
    foreach (real_sector[i]) begin
      int seen;
      seen = find_burst(first, {real_sector[i].id[0][1], real_sector[i].id[0][3]});
      if (seen < 0) begin
        lost++;
        progress($sformatf("  real sector %0d at phase %0d, %0d bits after the false mark, lost", i,
                           real_sector[i].first_bit % 6, offsets[i]));
      end
      check(find_burst(first, {next_sector[i].id[0][1], next_sector[i].id[0][3]}) >= 0,
            $sformatf("false_mark: the sector after real sector %0d streams with its ID", i));
    end
    $display("- false_mark: %0d real sectors lost of %0d", lost, real_sector.size());
    check(lost == 0, $sformatf("false_mark: no real sector lost (%0d of %0d)", lost, real_sector.size()));

    // damaged sectors on the bus: the ID of the first good copy and the count of good copies
    foreach (damaged[d]) begin
      int seen;
      int next;
      int copy;
      int good;
      copy = (d == 0) ? 1 : 2;
      good = (d == 0) ? 2 : (d == 3) ? 0 : 1;
      check_damaged_model(damaged[d], d);
      next = find_burst(first, {after_damaged[d].id[0][1], after_damaged[d].id[0][3]});
      check(next >= 0, $sformatf("false_mark: the sector after damaged sector %0d streams with its ID", d));
      if (d < 3) begin
        seen = find_burst(first, {damaged[d].id[copy][1], damaged[d].id[copy][3]});
        check(seen >= 0 && seen_trailer[seen][14:13] == good,
              $sformatf("false_mark: damaged sector %0d streams with the ID of copy %0d and %0d good copies",
                        d, copy + 1, good));
      end else begin
        seen = next - 1;
        check(next > first && seen_header[seen] == 16'h0000 && seen_trailer[seen][15:10] == 6'b000000,
              $sformatf("false_mark: damaged sector %0d streams whole, without an ID and without good copies (header %h, trailer %h)",
                        d, (next > first) ? seen_header[seen] : 16'hxxxx, (next > first) ? seen_trailer[seen] : 16'hxxxx));
      end
    end

    $display("- false_mark: mark to rd_acq %0d rd_clk edges at most", worst_mark_acq);
    check(worst_mark_acq > 0 && worst_mark_acq <= 5, $sformatf("false_mark: mark to rd_acq %0d within 5", worst_mark_acq));
    for (int ph = 0; ph < 6; ph++)
      check(phase_seen[ph], $sformatf("false_mark: a real mark measured at phase %0d", ph));
  endtask

  // ---------------------------------------------------------------------
  // Cases written by the reference model

  logic [7:0] case_channel [0:199999];
  logic [15:0] case_expected [0:49999];
  logic [31:0] case_length [0:1];
  logic [23:0] case_status [0:63];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void split_names(string list, ref string names [$]);
    string current;
    names.delete();
    current = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        names.push_back(current);
        current = "";
      end else begin
        current = {current, string'(list[i])};
      end
    end
    if (current.len() > 0)
      names.push_back(current);
  endfunction

  task automatic test_model_case();
    string list;
    string names [$];

    if (!$value$plusargs("case=%s", list))
      list = "clean,limit,beyond,slip,cut,coast";
    split_names(list, names);
    foreach (names[i])
      run_case(names[i]);
  endtask

  task automatic run_case(string name);
    string folder;
    int lines;
    int words;
    int model_bursts;
    int agree;
    burst_expectation mine [$];
    sector_record last;

    folder = {"tests/cases/", name, "/"};
    progress({"model_case: ", folder});
    if (!file_exists({folder, "length.hex"}) || !file_exists({folder, "channel.hex"}) ||
        !file_exists({folder, "expected.hex"})) begin
      check(0, {"case files present in ", folder});
      return;
    end
    $readmemh({folder, "length.hex"}, case_length);
    lines = case_length[0];
    words = case_length[1];
    check(lines > 0 && lines <= 200000 && words % BURST_WORDS == 0 && words <= 50000,
          $sformatf("case %s: lengths %0d and %0d", name, lines, words));
    if (lines <= 0 || lines > 200000 || words > 50000)
      return;
    $readmemh({folder, "channel.hex"}, case_channel);
    $readmemh({folder, "expected.hex"}, case_expected);

    start_chip();
    model.clear_stream();
    for (int c = 0; c < lines; c++)
      for (int j = 5; j >= 0; j--)
        model.stream_bits.push_back(case_channel[c][j]);
    model.finish_stream(100);
    for (int c = 0; c < lines; c++) begin
      model.cycle_lock[c] = case_channel[c][6];
      model.cycle_defect[c] = case_channel[c][7];
    end
    for (int a = 0; a <= 5; a++)
      model.initial_config[a] = config_mirror[a];

    // stop the flywheel before it coasts past the end of the case
    model.model_read_path();
    last = null;
    foreach (model.sectors[i])
      if (model.sectors[i].mark_cycle < lines - 50)
        last = model.sectors[i];
    if (last != null) begin
      if (last.mark_cycle + 5400 - 12 > last.end_cycle + 12) begin
        schedule_write(last.end_cycle + 12, CONTROL, 16'h0000, 9.0);
        auto_disabled = 1;
      end
    end
    model.model_read_path();
    model.model_core();
    mine = model.bursts;
    model.bursts.delete();
    agree = (mine.size() == words / BURST_WORDS);
    for (int b = 0; b < words / BURST_WORDS; b++) begin
      burst_expectation e;
      e = new();
      e.number = b;
      e.candidates = 1;
      e.corrected.push_back(0);
      e.uncorrectable.push_back(0);
      for (int w = 0; w < BURST_WORDS; w++)
        e.words.push_back(case_expected[b * BURST_WORDS + w]);
      if (b < mine.size()) begin
        e.last_bit_cycle = mine[b].last_bit_cycle;
        e.corrected[0] = mine[b].corrected[0];
        for (int w = 0; w < BURST_WORDS; w++)
          if (mine[b].words[w] != e.words[w])
            agree = 0;
      end
      model.bursts.push_back(e);
    end
    if (!agree)
      progress($sformatf("NOTE case %s: the testbench's own expectation differs from the case file", name));
    run_stream_modelled(name);

    // register values written with the case
    if (file_exists({folder, "status.hex"})) begin
      for (int i = 0; i < 64; i++)
        case_status[i] = 24'hffffff;
      $readmemh({folder, "status.hex"}, case_status);
      for (int i = 0; i < 64 && case_status[i] != 24'hffffff; i++)
        if (case_status[i][23:16] != 'h23 || agree)
          spi_expect(case_status[i][23:16], case_status[i][15:0], {"after case ", name});
    end
  endtask

  // ---------------------------------------------------------------------
  // Read-path placement helpers

  // Place a sector at a stream bit, cutting the postamble before it short where it is in the way
  function automatic void place_at_bit(sector_plan p, int first_bit);
    int excess;
    excess = model.stream_bits.size() - first_bit;
    check(excess <= 144, $sformatf("stream plan: only postamble removed before bit %0d (%0d bits)", first_bit, excess));
    while (model.stream_bits.size() > first_bit)
      void'(model.stream_bits.pop_back());
    p.gap_bits = first_bit - model.stream_bits.size();
    p.phase = -1;
    model.place_sector(p);
  endfunction

  // Check the burst of a sector by the ID copy it should carry and its whole trailer
  function automatic void check_sector_burst(int first, sector_plan p, int copy, logic [15:0] trailer, string what);
    int seen;
    string text;
    seen = find_burst(first, {p.id[copy][1], p.id[copy][3]});
    text = $sformatf("%s: header %h trailer %h, expected %h (%0s)", what, {p.id[copy][1], p.id[copy][3]},
                     (seen >= 0) ? seen_trailer[seen] : 16'hxxxx, trailer, (seen >= 0) ? "seen" : "no such burst");
    progress(text);
    check(seen >= 0 && seen_trailer[seen] == trailer, text);
  endfunction

  // ---------------------------------------------------------------------
  // Configuration written while rd_clk is stopped

  task automatic stop_rd_clk(int cycles);
    repeat (cycles) @(posedge rd_clk);
    rd_clk_run = 0;
    @(negedge rd_clk);
    #1000.0;
    progress("config_stopped: rd_clk stopped low");
  endtask

  task automatic restart_rd_clk(int cycles);
    #1000.0;
    rd_clk_run = 1;
    repeat (cycles) @(posedge rd_clk);
    progress("config_stopped: rd_clk running again");
  endtask

  // A burst of the sector must or must not be seen, by its header, among every burst since the given one
  function automatic void check_streamed(int first, sector_plan p, bit expected, string what);
    int seen;
    string text;
    seen = -1;
    for (int i = first; i < every_header.size(); i++)
      if (every_header[i] == {p.id[0][1], p.id[0][3]})
        seen = i;
    text = $sformatf("%s (header %h %s)", what, {p.id[0][1], p.id[0][3]}, (seen >= 0) ? "seen" : "not seen");
    progress(text);
    check((seen >= 0) == expected, text);
  endfunction

  task automatic test_config_stopped();
    sector_plan p;
    sector_plan s [$];
    int first;
    int first_all;

    start_chip();
    progress("config_stopped: two writes with rd_clk stopped, then marks three bits off and a mark five cycles late");

    // A coast limit of 1 makes WINDOW 4 coast a sector before the late mark, where a limit of 0 would give up
    // and find the mark in SEARCH.
    spi_write(FLYWHEEL, 16'h0014);
    spi_expect(FLYWHEEL, 16'h0014);
    stop_rd_clk(100);
    spi_write(MARK_THRESHOLD, 16'h0002);
    spi_write(FLYWHEEL, 16'h0015);
    spi_expect(MARK_THRESHOLD, 16'h0002, "with rd_clk stopped");
    spi_expect(FLYWHEEL, 16'h0015, "with rd_clk stopped");
    restart_rd_clk(100);

    // three marks three bits off, each between 300 cycles of VFO, which threshold 2 ignores
    begin_stream(20);
    for (int i = 0; i < 3; i++) begin
      model.push_vfo(600);
      p = short_sector();
      p.sm_flips = 3;
      model.place_sector(p);
      s.push_back(p);
    end
    model.push_vfo(600);

    // a found mark, then one five cycles after its prediction, inside WINDOW 5 only
    p = short_sector();
    model.place_sector(p);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[3]) + 5405, s[3].first_bit % 6);
    s.push_back(p);
    end_stream(1200);
    first = bursts_done;
    first_all = every_header.size();
    run_stream("two writes with rd_clk stopped");
    for (int i = 0; i < 3; i++)
      check_streamed(first_all, s[i], 0, $sformatf("config_stopped: no sector at mark %0d, three bits off, under MARK_THRESHOLD 2", i));
    check_sector_burst(first, s[4], 0, 16'hfa9f, "config_stopped: a mark five cycles late starts its sector under WINDOW 5");

    // read_enable low and a threshold write
    progress("config_stopped: read_enable low, then a threshold write, with rd_clk stopped");
    spi_write(CONTROL, 16'h0001);
    auto_disabled = 0;
    stop_rd_clk(100);
    spi_write(CONTROL, 16'h0000);
    spi_write(MARK_THRESHOLD, 16'h0004);
    spi_expect(CONTROL, 16'h0000, "with rd_clk stopped");
    restart_rd_clk(100);
    s.delete();
    begin_stream(20);
    p = short_sector();
    place_at(p, 30, 2);
    s.push_back(p);
    end_stream(1200);
    first = bursts_done;
    first_all = every_header.size();
    run_stream("read_enable low with rd_clk stopped");
    check_streamed(first_all, s[0], 0, "config_stopped: no sector with read_enable low");

    // four writes
    progress("config_stopped: four writes with rd_clk stopped, then a mark three bits off and a period of 700");
    stop_rd_clk(100);
    spi_write(CONTROL, 16'h0001);
    spi_write(SECTOR_PERIOD, 16'd700);
    spi_write(FLYWHEEL, 16'h0004);
    spi_write(MARK_THRESHOLD, 16'h0003);
    restart_rd_clk(100);
    s.delete();
    begin_stream(20);
    p = short_sector();
    p.sm_flips = 3;
    place_at(p, 30, 1);
    s.push_back(p);
    for (int i = 0; i < 2; i++) begin
      p = short_sector();
      place_at(p, first_cycle(s[s.size() - 1]) + 700, 1);
      s.push_back(p);
    end
    end_stream(1200);
    first = bursts_done;
    first_all = every_header.size();
    run_stream("four writes with rd_clk stopped");
    check_streamed(first_all, s[0], 1, "config_stopped: a mark three bits off is found under MARK_THRESHOLD 3");
    for (int i = 1; i < 3; i++)
      check_streamed(first_all, s[i], 1, $sformatf("config_stopped: sector %0d at a SECTOR_PERIOD of 700 is found", i));

    // the window alone, after a write with rd_clk running
    progress("config_stopped: WINDOW 5 and an unchanged threshold written with rd_clk stopped, then a mark five cycles late");
    spi_write(CONTROL, 16'h0001);
    auto_disabled = 0;
    spi_write(FLYWHEEL, 16'h0014);
    stop_rd_clk(100);
    spi_write(FLYWHEEL, 16'h0015);
    spi_write(MARK_THRESHOLD, 16'h0003);
    restart_rd_clk(100);
    s.delete();
    begin_stream(20);
    p = short_sector();
    place_at(p, 30, 2);
    s.push_back(p);
    p = short_sector();
    place_at(p, first_cycle(s[0]) + 705, 2);
    s.push_back(p);
    end_stream(1200);
    first = bursts_done;
    run_stream("window written with rd_clk stopped");
    check_sector_burst(first, s[1], 0, 16'hfa9f, "config_stopped: a mark five cycles late starts its sector under WINDOW 5");
    spi_write(SECTOR_PERIOD, 16'd5400);
  endtask

  // ---------------------------------------------------------------------
  // Coasted sectors that arrive early, at large windows

  task automatic test_coast_early();
    int flywheel [3] = '{'h00ff, 'h00fc, 'h00fa};
    int offsets [3][$] = '{'{36, 66, 96}, '{48, 66}, '{60, 66}};
    sector_plan coasted [$];
    int early [$];
    sector_plan p;
    int predicted;
    int first;

    start_chip();
    progress("coast_early: coasted sectors 36 to 96 bits early at WINDOW 15, 12 and 10");
    watchdog_end += 2.0e6;
    spi_write(FLYWHEEL, flywheel[0]);
    first = bursts_done;
    begin_stream(20);
    foreach (flywheel[g]) begin
      // a found sector whose mark ends in bit 3, where the flywheel places a coasted one
      p = new_sector();
      if (g == 0)
        place_at(p, 30, 4);
      else
        place_at_bit(p, predicted);
      if (g > 0)
        schedule_write(first_cycle(p) + 300, FLYWHEEL, flywheel[g]);
      predicted = p.first_bit + 6 * 5400;
      foreach (offsets[g][i]) begin
        p = new_sector();
        p.sm_destroy = 1;
        place_at_bit(p, predicted - offsets[g][i]);
        coasted.push_back(p);
        early.push_back(offsets[g][i]);
        predicted += 6 * 5400;
      end
    end
    end_stream(1500);
    run_stream("coast early");

    foreach (coasted[i])
      check_sector_burst(first, coasted[i], 0, 16'he400,
                         $sformatf("coast_early: coasted sector %0d bits early at WINDOW %0d reads whole", early[i],
                                   (i < 3) ? 15 : (i < 5) ? 12 : 10));
    spi_write(FLYWHEEL, 16'h0024);
  endtask

  // ---------------------------------------------------------------------
  // Coasted sectors whose first AM is damaged

  task automatic test_coast_am1_damaged();
    int flywheel [4] = '{'h00ff, 'h00fe, 'h00fa, 'h00f7};
    int early [4] = '{0, 0, 24, 42};
    sector_plan coasted [$];
    sector_plan p;
    int predicted;
    int first;

    start_chip();
    progress("coast_am1_damaged: coasted sectors with AM1 two bits off, at WINDOW 15 and 14, and early at 10 and 7");
    watchdog_end += 2.0e6;
    spi_write(FLYWHEEL, flywheel[0]);
    first = bursts_done;
    begin_stream(20);
    foreach (flywheel[g]) begin
      p = new_sector();
      if (g == 0)
        place_at(p, 30, 4);
      else
        place_at_bit(p, predicted);
      if (g > 0)
        schedule_write(first_cycle(p) + 300, FLYWHEEL, flywheel[g]);
      predicted = p.first_bit + 6 * 5400;

      // copy 1 carries another ID, so the header shows which copy was read
      p = new_sector();
      p.sm_destroy = 1;
      p.am_flips[0] = 2;
      p.id[0][3] = p.id[0][3] + 8'd50;
      place_at_bit(p, predicted - early[g]);
      coasted.push_back(p);
      predicted += 6 * 5400;
    end
    end_stream(1500);
    run_stream("coast am1 damaged");

    foreach (coasted[g])
      check_sector_burst(first, coasted[g], 1, 16'hc400,
                         $sformatf("coast_am1_damaged: coasted sector %0d bits early at WINDOW %0d reads whole with the ID of copies 2 and 3",
                                   early[g], flywheel[g] & 'hf));
    spi_write(FLYWHEEL, 16'h0024);
  endtask

  // ---------------------------------------------------------------------
  // An AM just past the wide window of a damaged one, in the same cycle

  task automatic test_am_split_cycle();
    int flywheel [2] = '{'h00ff, 'h00fa};
    sector_plan coasted [$];
    int past [$];
    int window [$];
    sector_plan p;
    int predicted;
    int first;

    start_chip();
    progress("am_split_cycle: AM2 and AM3 one to three bits past the wide windows of the AMs before them");
    watchdog_end += 2.0e6;
    spi_write(FLYWHEEL, flywheel[0]);
    first = bursts_done;
    begin_stream(20);
    foreach (flywheel[g]) begin
      int reach;
      p = new_sector();
      if (g == 0)
        place_at(p, 30, 4);
      else
        place_at_bit(p, predicted);
      if (g > 0)
        schedule_write(first_cycle(p) + 300, FLYWHEEL, flywheel[g]);
      predicted = p.first_bit + 6 * 5400;

      // AM2 lies d bits past AM1's window, which reaches 6 x WINDOW + 12 bits either side of AM1
      reach = 6 * (flywheel[g] & 'hf) + 12;
      for (int d = 1; d <= 3; d++) begin
        p = new_sector();
        p.sm_destroy = 1;
        p.am_flips[0] = 2;
        p.id[0][3] = p.id[0][3] + 8'd50;
        place_at_bit(p, predicted + reach + d - 96);
        coasted.push_back(p);
        past.push_back(d);
        window.push_back(flywheel[g] & 'hf);
        predicted += 6 * 5400;
      end
    end
    end_stream(1500);
    run_stream("am split cycle");

    foreach (coasted[i])
      check_sector_burst(first, coasted[i], 1, 16'hc400,
                         $sformatf("am_split_cycle: AM2 %0d bits past AM1's window at WINDOW %0d, AM2 and AM3 found",
                                   past[i], window[i]));
    spi_write(FLYWHEEL, 16'h0024);
  endtask

  // ---------------------------------------------------------------------
  // Coasted sectors whose first find allows a copy shift

  // Invert channel bits of a placed sector, counted from its first bit
  function automatic void invert_bits(sector_plan p, int bits [$]);
    foreach (bits[i])
      model.stream_bits[p.first_bit + bits[i]] = !model.stream_bits[p.first_bit + bits[i]];
  endfunction

  // The model must place the DS where the sector wrote it, or its burst proves nothing
  function automatic void check_model_sync(sector_plan p, string what);
    int found;
    bit [2:0] copies;
    string text;
    found = -1;
    copies = 3'b000;
    foreach (model.sectors[i])
      if (model.sectors[i].plan == p) begin
        copies = {model.sectors[i].am_found[0], model.sectors[i].am_found[1], model.sectors[i].am_found[2]};
        if (!model.sectors[i].ds_missing)
          found = model.sectors[i].ds_position - p.first_bit;
      end
    text = $sformatf("%s: the model finds AMs %b and the DS at bit %0d of the sector, written at 552", what, copies, found);
    progress(text);
    check(found == 552, text);
  endfunction

  // Compare every data word of a streamed sector with the bytes it was written with
  function automatic void check_sector_words(int first, sector_plan p, int copy, string what);
    int seen;
    int wrong;
    string text;
    seen = find_burst(first, {p.id[copy][1], p.id[copy][3]});
    wrong = 0;
    if (seen >= 0)
      for (int n = 1; n <= 1040; n++)
        if (seen_words[seen * BURST_WORDS + n] != {p.bytes[2 * n - 2], p.bytes[2 * n - 1]})
          wrong++;
    if (seen >= 0)
      text = $sformatf("%s: %0d of 1,040 data words differ from the written bytes", what, wrong);
    else
      text = $sformatf("%s: no burst with its header", what);
    progress(text);
    check(seen >= 0 && wrong == 0, text);
  endfunction

  // A found sector whose first bit lies where the flywheel places a coasted one, and the prediction after it
  function automatic int place_found_sector(int group, int predicted);
    sector_plan p;
    p = new_sector();
    if (group == 0)
      place_at(p, 30, 3);
    else
      place_at_bit(p, predicted);
    return p.first_bit + 6 * 5400;
  endfunction

  task automatic test_coast_shift_id();
    int tracks [2] = '{'h8862, 'h9918};
    int inverted [2][$] = '{'{375, 377, 396}, '{363, 376}};
    sector_plan coasted [$];
    sector_plan p;
    int predicted;
    int first;

    start_chip();
    progress("coast_shift_id: coasted sectors 96 bits late at WINDOW 15, AM2 two bits off, AM3 and ID copy 3 near DS for a shift of two");
    watchdog_end += 2.0e6;
    spi_write(FLYWHEEL, 16'h00ff);
    first = bursts_done;
    begin_stream(20);
    foreach (tracks[g]) begin
      predicted = place_found_sector(g, predicted);

      // AM1 lies 96 bits past the centre of its window, so shifts of one and two copies are possible
      p = new_sector();
      p.fill(tracks[g], 0, 0);
      p.sm_flips = 12;
      p.am_flips[1] = 2;
      place_at_bit(p, predicted + 96);
      invert_bits(p, inverted[g]);
      coasted.push_back(p);
      predicted += 6 * 5400;
    end

    // end on a found sector, so the flywheel stops after a sector that closes early
    void'(place_found_sector(1, predicted));
    end_stream(1500);
    run_stream("coast shift id");

    foreach (coasted[i]) begin
      string what;
      what = $sformatf("coast_shift_id: coasted sector of track %0h 96 bits late", tracks[i]);
      check_model_sync(coasted[i], what);
      check_sector_burst(first, coasted[i], 0, 16'ha400, {what, " reads whole with the ID of copy 1"});
      check_sector_words(first, coasted[i], 0, what);
    end
    spi_write(FLYWHEEL, 16'h0024);
  endtask

  task automatic test_coast_shift_vfo();
    int flywheel [4] = '{'h00ff, 'h00ff, 'h00ff, 'h00fe};
    int early [4] = '{96, 90, 102, 96};
    sector_plan coasted [$];
    sector_plan p;
    int predicted;
    int first;

    start_chip();
    progress("coast_shift_vfo: coasted sectors 90 to 102 bits early at WINDOW 15 and 14, AM1 and AM2 two bits off");
    watchdog_end += 2.0e6;
    spi_write(FLYWHEEL, flywheel[0]);
    first = bursts_done;
    begin_stream(20);
    foreach (flywheel[g]) begin
      predicted = place_found_sector(g, predicted);
      if (g > 0 && flywheel[g] != flywheel[g - 1])
        schedule_write(predicted / 6 - 5400 + 300, FLYWHEEL, flywheel[g]);

      // AM3 is the first AM found, in the window of copy 1, and copies 1 and 2 carry other IDs
      p = new_sector();
      p.sm_flips = 12;
      p.am_flips[0] = 2;
      p.am_flips[1] = 2;
      p.id[0][3] = p.id[0][3] + 8'd50;
      p.id[1][3] = p.id[1][3] + 8'd100;
      place_at_bit(p, predicted - early[g]);
      coasted.push_back(p);
      predicted += 6 * 5400;
    end
    void'(place_found_sector(1, predicted));
    end_stream(1500);
    run_stream("coast shift vfo");

    foreach (coasted[i]) begin
      string what;
      what = $sformatf("coast_shift_vfo: coasted sector %0d bits early at WINDOW %0d", early[i], flywheel[i] & 'hf);
      check_model_sync(coasted[i], what);
      check_sector_burst(first, coasted[i], 2, 16'ha400, {what, " reads whole with the ID of copy 3"});
      check_sector_words(first, coasted[i], 2, what);
    end
    spi_write(FLYWHEEL, 16'h0024);
  endtask

  // ---------------------------------------------------------------------
  // A mark that ends in a resync window of an unconfirmed sector

  task automatic test_resync_mark();
    sector_plan marked [$];
    int into [$];
    sector_plan p;
    int cycle;
    int first;

    start_chip();
    progress("resync_mark: a sector mark ending 12 to 29 bits into the resync before block 20 of a sector without an AM");
    watchdog_end += 3.0e6;
    spi_write(FLYWHEEL, 16'h0004);

    first = bursts_done;
    begin_stream(20);
    cycle = 30;
    for (int offset = 12; offset <= 29; offset++) begin
      int resync;

      // No AM is written, so the flywheel stays out of TRACK. Two bits off at random places, as the other
      // tests use, can leave one within a bit of the AM at a nearby alignment. The data stops after block
      // 18, and the phase changes with the offset, so the resync window falls differently across its cycles.
      p = new_sector();
      for (int c = 0; c < 3; c++)
        p.am_destroy[c] = 1;
      p.end_block = 19;
      place_at(p, cycle, offset % 6);

      // the resync before block 20 starts 24 bits before the block
      resync = p.block_first_bit[0] + 264 * 20 - 24;
      p = new_sector();
      place_at_bit(p, resync + offset - 47);
      marked.push_back(p);
      into.push_back(offset);
      cycle = first_cycle(p) + 5500;
    end
    end_stream(1500);
    run_stream("resync mark");

    foreach (marked[i])
      check_sector_burst(first, marked[i], 0, 16'he000,
                         $sformatf("resync_mark: sector whose mark ends %0d bits into the resync streams whole", into[i]));
  endtask

  // ---------------------------------------------------------------------
  // Soft resets at every phase of a word crossing rd_fifo

  task automatic test_fifo_reset_phase();
    sector_plan p;
    sector_plan q;
    sector_plan after [$];
    int domain_of [$];
    int first;
    int cycle;
    int steps;
    bit monitored;

    start_chip();
    progress("fifo_reset_phase: read and core soft resets swept over three rd_clk cycles of a word crossing");
    watchdog_end += 8.0e6;
    monitored = $test$plusargs("fifo_monitor");
    if (monitored)
      check(fifo_monitors == 1, $sformatf("an rd_fifo reset monitor in the build (%0d)", fifo_monitors));
    else
      progress("fifo_reset_phase: no rd_fifo reset monitor in this build, so only the streams are checked");
    fifo_watch = 1;
    fifo_errors = 0;
    fifo_kind_errors = '{0, 0, 0};
    spi_write(CONTROL, 16'h0019);
    spi_write(SECTOR_PERIOD, 16'd1200);
    spi_write(FLYWHEEL, 16'h0004);
    first = bursts_done;
    steps = int'($ceil(75.0 / (core_period / 4.0)));

    begin_stream(20);
    cycle = 30;
    for (int domain = 0; domain < 2; domain++) begin
      for (int step = 0; step < steps; step++) begin
        int crossing;
        int assert_cycle;
        real offset;

        // Block 2 crosses rd_fifo as five words, from about four cycles after its last bit
        p = new_sector();
        p.end_block = 5;
        p.expect_exact = 0;
        p.add_errors(1);
        place_at(p, cycle, step % 6);
        crossing = (p.block_first_bit[2] + 240) / 6 + 4;

        // a quarter core_clk period a step, over the first three words
        offset = step * core_period / 4.0;
        assert_cycle = crossing + int'($floor(offset / 25.0));
        schedule_write(assert_cycle, CONTROL, (domain == 0) ? 16'h001b : 16'h001d, offset - 25.0 * $floor(offset / 25.0));
        schedule_write(assert_cycle + 50, CONTROL, 16'h0019, 5.0);

        // The next sector stands at the prediction, after the sector before it is cut short. A coast limit of 0
        // starts no coasted sector after it, and its burst ends before the next step's reset.
        q = new_sector();
        q.end_block = 5;
        q.expect_exact = 0;
        place_at(q, first_cycle(p) + 1200, p.first_bit % 6);
        after.push_back(q);
        domain_of.push_back(domain);
        cycle = first_cycle(q) + 2500;
      end
    end
    end_stream(2500);
    run_stream("fifo reset phase");
    fifo_watch = 0;

    foreach (after[i]) begin
      int seen;
      seen = find_burst(first, {after[i].id[0][1], after[i].id[0][3]});
      check(seen >= 0 && seen_trailer[seen][14:13] == 3,
            $sformatf("fifo_reset_phase: the sector after %s reset %0d streams with its ID and three good copies",
                      domain_of[i] ? "core" : "read", i % steps));
    end
    $display("- fifo_reset_phase: %0d read resets, %0d with fifo_valid high; %0d core resets, %0d with the write side open",
             fifo_read_resets, fifo_read_resets_valid, fifo_core_resets, fifo_core_resets_open);
    if (monitored) begin
      check(fifo_kind_errors[0] == 0, $sformatf("fifo_reset_phase: fifo_valid changes only on core_clk edges across a read reset (%0d violations)",
                                                fifo_kind_errors[0]));
      check(fifo_kind_errors[1] == 0, $sformatf("fifo_reset_phase: the read pointer changes only on core_clk edges across a read reset (%0d violations)",
                                                fifo_kind_errors[1]));
      check(fifo_kind_errors[2] == 0, $sformatf("fifo_reset_phase: the write side changes only on rd_clk edges across a core reset (%0d violations)",
                                                fifo_kind_errors[2]));
      check(fifo_read_resets_valid > 0, "fifo_reset_phase: a read reset met fifo_valid high");
      check(fifo_core_resets_open >= steps, "fifo_reset_phase: every core reset met the write side open");
    end
    spi_write(SECTOR_PERIOD, 16'd5400);
    spi_write(FLYWHEEL, 16'h0024);
  endtask
