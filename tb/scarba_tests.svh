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
