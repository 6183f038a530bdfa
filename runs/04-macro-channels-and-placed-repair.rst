Wider macro channels and placed timing repair
=============================================

This run took the netlist of 35,313 logic cells (6,434 flip-flops) through
placement and global routing on a new floorplan, with design-rule and setup
repair in the placement stage. Global routing converged, and every clock met
the first placed-timing target except the forwarded bus clock.

Floorplan
---------

The short sides of the macros carry no pins, so their halo was widened from
10 to 44 um. Each macro row now stands flush with the west and east core
edges, and its two gaps hold two halos and 40.16 to 40.64 um of rows for spare
cells. Halos are left out of the utilization area, so the core grew with them:

============================== =============== ===============
item                           before          after
============================== =============== ===============
planned cell area              795,000 um2     856,000 um2
short-side halo                10 um           44 um
gap between macros             40.32 um        128.16 to 128.64 um
core                           1,449.6 x       1,506.7 x
                               1,451.5 um      1,508.2 um
die                            2,178 um        2,234 um
planned utilization            52.0%           51.9%
vertical tracks in middle-row  about 830       1,068 (gaps only)
gaps and strips (Metal2, 4)
============================== =============== ===============

The planned cell area is the synthesis area with scan flops (713,100 um2)
and 20% for the clock tree and repair. After the band move 495 nets crossed
the middle row, so the gaps give 2.2 tracks for each.

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 in reserve for the detailed router, on tracks made on the cell grid.

.. code-block:: text

   Metal2          242524         81861           33.75%             0 /  0 /  0
   Metal3          458089        130638           28.52%             0 /  0 /  0
   Metal4          597074         92165           15.44%             0 /  0 /  0
   Metal5          780495         45829            5.87%             0 /  0 /  0
   Total          2078182        350493           16.87%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3422282 um
   [INFO GRT-0303] Global routing runtime = 00:01:07

Placement
---------

After the band move, Nesterov placement now restarts from the moved cells
(``-skip_initial_place``) instead of calling incremental placement, which had
skipped its work. Legalization then moved no cell more than 155 um.

repair_design runs with buffers up to sg13g2_buf_8 and the Liberty fan-out
limit of 8, then repair_timing for setup at the slow corner:

.. code-block:: text

   [INFO RSZ-0094] Found 31 endpoints with setup violations.
          0* | ... |   -0.332 |       -1.2 |       -3.8 |     31 | ...g_bank\[0\].u_port.sram_write$_DFF_PN0_/D
       final | ... |   -0.090 |       -0.6 |       -0.6 |     13 | ob_data[0]
   place: 0 rebuffer cells in chains of four or more

Every core_clk endpoint was repaired. The last 13 endpoints are bus outputs,
which repair is kept off. rd_clk, -1.20 ns before on the read path's long
counter-enable path, now has 5.7 ns of slack.

Output bus
----------

The 16 data flops and the ob_clk toggle flop stand beside their pads. Each
drives its own sg13g2_buf_8 beside the pad, and its other loads (enable
feedback, toggle and scan) sit behind a sg13g2_buf_1, so the forwarded clock
and every data bit see the same cells. The nets from flop to pad are kept from
repair, and the flops and pad buffers are given one master again after it.

5% OCV on the pad's 4.3 ns into the 10 pF board load takes about 0.5 ns of
the 0.562 ns that the window leaves after uncertainty. The rest went to the
spread of the unbuffered clock-gate net along the east edge (0.084 ns) and to
the longer wires of the pads beside the flush macros:

.. code-block:: text

   0.090    ^ u_core.u_ob_streamer.ob_data[0]$_DFFE_PN0N_/CLK (sg13g2_sdfrbpq_1)
   0.181    ^ u_pad_ob_data_0_buffer/X (sg13g2_buf_8)
   4.512    ^ u_pad_ob_data_0/pad (sg13g2_IOPadOut16mA)
   0.006    ^ u_core.u_ob_streamer.ob_clk$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.152    ^ u_pad_ob_clk_buffer/X (sg13g2_buf_8)
   4.051    ^ u_pad_ob_clk/pad (sg13g2_IOPadOut16mA)
           -0.087   slack (VIOLATED)

Hold on the same outputs has 0.244 ns, because a falling data edge through
the pad is 0.6 ns faster than a rising clock edge. The whole window margin
is therefore about 0.16 ns.

Results
-------

Slow corner, 5% derates, ideal clocks except the bus clocks, which are
propagated through the gate and the toggle flop. The first column is the run
of the middle-row wall record.

============================= ============ ============ ==============
figure                        before,      this run,    this run,
                              placed       placed       global route
============================= ============ ============ ==============
core_clk WNS / TNS (ns)       -2.376 /     +0.039 / 0   -0.377 / -2.41
                              -91.1
rd_clk WNS (ns)               -1.204       +5.733       +4.823
ob_clk WNS / TNS (ns)         -1.331 /     -0.087 /     -0.133 / -0.91
                              -10.1        -0.555
ob_clk_div WNS (ns)           -0.536       +0.153       +0.429
hold WNS (ns)                 not run      -0.547       -0.544
overflow                      217,878      0            0
cell area (um2)               777,285      742,786      742,786
utilization                   50.7%        45.0%        45.0%
global route time             11 min 22 s  1 min 7 s    1 min 7 s
============================= ============ ============ ==============

The RTL changed between the two runs (2,756 fewer logic cells), so the gain
in core_clk is not all due to repair. The hold figure is the SRAM write data
against ideal clocks and is left to hold repair after the clock tree. Setup
at global route reads about 0.4 ns worse than placement and has not been
repaired. The clock tree, detailed routing and parasitic extraction were not
run.
