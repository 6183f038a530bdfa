Runs
====

Each row is one flow run of the full chip, level ``scarba``, at the slow
corner (1.08 V, 125 C) with 5% derates and the locked uncertainty. In the
rows up to the trial netlist, slack is at placement, with ideal clocks apart
from the bus clocks, and the global-route column gives core_clk setup read
again at global route. In the routed rows, slack and hold are sign-off's over
every mode and corner, and the global-route column is the flow's own reading
there. Each run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - logic cells
     - core_clk WNS / TNS (ns)
     - ob_clk WNS (ns)
     - hold WNS (ns)
     - overflow
     - core_clk at global route (ns)
     - cell area (um2), utilization
     - DRC
   * - first placement (record 02)
     - place
     - not recorded (39,333 placed cells)
     - -8.378 / -2,332.0
     - -0.487
     - not reported
     - not run
     - not run
     - 685,916, 48.8%
     - not run
   * - middle-row wall (record 03)
     - global route, not converged
     - 38,069
     - -2.376 / -91.1
     - -1.331
     - not reported
     - 217,878
     - -26.1
     - 777,285, 50.7%
     - not run
   * - wider channels, placed repair (record 04)
     - global route
     - 35,313
     - +0.039 / 0
     - -0.087
     - -0.547
     - 0
     - -0.377
     - 742,786, 45.0%
     - not run
   * - 0.3 ns repair margin (record 05)
     - global route, not converged
     - 34,624
     - +0.313 / 0
     - -0.091
     - -0.542
     - 902
     - -0.330
     - 736,641, 44.6%
     - not run
   * - Metal2 reserve 0.5
     - global route
     - 34,719
     - +0.323 / 0
     - -0.083
     - -0.548
     - 0
     - -0.438
     - 732,138, 44.4%
     - not run
   * - trial netlist, commit a47e146
     - global route
     - 34,898
     - +0.385 / 0
     - -0.070
     - -0.548
     - 0
     - -0.194
     - 734,014, 44.5%
     - not run
   * - routed, first ECO, sign-off run 1 (record 07)
     - GDS
     - 34,898
     - +0.119 / 0
     - met (in slack)
     - +0.049
     - 0
     - -0.106
     - 832,028, 50.7%
     - 16 rules: density only
   * - routed, slew margin and new fill, sign-off run 2 (record 07)
     - GDS
     - 34,898
     - +0.120 / 0
     - +0.121
     - +0.049
     - 0
     - -0.106
     - 833,501, 50.8%
     - 3 rules: fill off the 5 nm grid
   * - fill on the grid, sign-off run 3 (record 07)
     - GDS
     - 34,898
     - +0.120 / 0
     - +0.121
     - +0.049
     - 0
     - -0.106
     - 833,501, 50.8%
     - 0
   * - closing run, new floorplan, commit ce07ae3 (record 08)
     - GDS
     - 34,750
     - -0.494 / -2.268
     - met (in slack)
     - -0.028
     - 0
     - +0.031
     - 825,948, 51.78%
     - 0; extra rules: 105 fill spacing markers
   * - release run 1, commit c8254cb (record 09)
     - GDS
     - 34,750
     - +0.112 / 0
     - met (in slack)
     - +0.018
     - 0
     - +0.053
     - 832,670, 52.21%
     - 0
   * - release run 2, commit dec090d (record 09)
     - GDS
     - 34,750
     - +0.113 / 0
     - +0.130
     - +0.021
     - 0
     - +0.053
     - 833,013, 52.23%
     - 0
   * - release 1.0.1, clean checkout of commit 7e28f3d (record 10)
     - GDS
     - 34,750
     - +0.113 / 0
     - +0.130
     - +0.021
     - 0
     - +0.053
     - 833,013, 52.23%
     - 0
   * - release 1.1 candidate, clean checkout of commit 0c5fa2b (record 11)
     - GDS
     - 34,855
     - +0.036 / 0
     - +0.112
     - -0.074 (shift, fast)
     - 0
     - -0.282
     - 833,642, 52.27%
     - 0
   * - release 1.1, clean checkout of commit 29ad1e7 (record 12)
     - GDS
     - 34,855
     - +0.310 / 0
     - +0.089
     - +0.044 (shift, fast)
     - 0
     - -0.288
     - 834,575, 52.32%
     - 0
   * - release 1.1.1, clean checkout of commit ad34312 (record 13)
     - GDS
     - 34,855
     - +0.254 / 0
     - +0.102
     - +0.044 (shift, fast)
     - 0
     - -0.288
     - 834,615, 52.33%
     - 0
   * - balanced tree trial, flow of commit c32500b in a working copy
       (record 14)
     - GDS
     - 34,855
     - +0.242 / 0
     - +0.111
     - +0.067 (shift and func, fast)
     - 0
     - +0.001
     - 835,981, 52.41%
     - 0
   * - release 1.2 candidate, clean checkout of commit 4c7a366 (record 15)
     - GDS
     - 34,855
     - +0.008 / 0
     - +0.114
     - +0.055 (shift and func, fast)
     - 0
     - +0.042
     - 837,453, 52.51%
     - 0
   * - trim stage replayed on the candidate's ECO database, scratch build
       folder (record 15); sign-off's slack check only
     - final database, no GDS
     - 34,855
     - +0.149 (flow) / 0
     - +0.114
     - +0.055 (shift and func, fast)
     - -
     - -
     - -
     - not run
   * - recovery at placement, clean clone of commit 4768678 (record 15)
     - GDS
     - 34,855
     - +0.148 (flow) / 0
     - +0.034
     - +0.048 (shift, slow)
     - 0
     - -0.205
     - 831,443, 52.13%
     - 0
   * - release 1.2 flow, clean clone of commit c0786ef, flow only (record 16)
     - GDS, no sign-off
     - 34,855
     - not read
     - +0.034 (the ECO's bus window check)
     - not read
     - 0
     - -0.205
     - not read
     - not run
   * - release 1.1.2, clean checkout of commit 176e140 (record 16)
     - GDS
     - 34,488
     - +0.216 / 0
     - +0.101
     - +0.059 (shift, slow)
     - 0
     - -0.038
     - 832,835, 52.22%
     - 0
   * - release 1.1.3, first run, clean clone of commit c16ddf2 (record 17)
     - GDS
     - 35,520
     - +0.309 / 0
     - +0.120 (the flow's final report)
     - +0.060 (the bus window's hold side, slow)
     - 0
     - +0.118
     - 835,756, 52.1% (the flow's report)
     - not run
   * - release 1.1.3, the same clone at commit 5a13eb0, trim stage again (record 17)
     - GDS
     - 35,520
     - +0.309 / 0
     - +0.117
     - +0.071 (func and shift, fast)
     - 0
     - +0.118
     - 835,794, 52.40%
     - 0

   * - release 1.1.4 trial, clean clone of commit 43032fa (record 18)
     - GDS
     - 35,520
     - not read
     - +0.120
     - +0.052 (func and shift, fast)
     - 0
     - -1.242
     - 836,079, 52.42%
     - 0; sign-off failed electrical and exceptions
   * - release 1.1.4, first run, clean clone of commit 0fc859b, at f699d06 from the ECO (record 18)
     - GDS
     - 35,520
     - not read
     - +0.119
     - +0.056 (func and shift, fast)
     - 0
     - -1.242
     - 836,108, 52.42%
     - 0
   * - release 1.1.4, the same clone at commit 8220125, trim stage again (record 18)
     - GDS
     - 35,520
     - +0.323 / 0
     - +0.119
     - +0.076 (func and shift, fast)
     - 0
     - -1.242
     - 836,288, 52.43%
     - 0

Hold is read with ideal clocks before the clock tree; its worst paths are
SRAM write data, which hold repair after the tree takes up.

Record 01 gives the first synthesis and the choice of CHIEN_LANES = 4.
runs/clock_arrival.png is drawn by ``make clock-picture`` from the final
database of release 1.1.4 (record 18). runs/layout.png is drawn
by ``make picture`` from the final GDS of release 1.1.4, with
pads, bond pads, seal ring, macros and the bands of placed cells, and
without wires or fill. runs/signoff.csv holds the main figures of
release 1.1.4's sign-off run, written by ``signoff run --record``;
earlier releases' are at their commits.
