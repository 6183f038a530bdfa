Release 1.1.4
=============

Release 1.1.4 is release 1.1.3's RTL, laid out again by its flow with two
changes: each scan chain reaches its scan_out pad through an AND gate with
test_mode (doc/design_review.rst, V9), and the trim stage speeds the
latest clock branches of core_clk and rd_clk on the ECO's extraction (V10).
Floorplan and pad ring are those of release 1.1.3. It brings back the
power, register skew and wire-estimate figures that release 1.1.3 read
worse than the release 1.2 candidate's listed ones.

The flow ran in a clean clone with build/ a new, empty folder, on 8
threads, by ``make signoff SIGNOFF_FLAGS=--record``. It was started at
commit 0fc859b at 21:48 UTC. While the ECO ran, the clone was moved to
commit f699d06, which changes only the trim stage (V11); the stamps found
synthesis to the ECO unchanged, and the trim stage onwards ran at f699d06.
That first sign-off read **SIGNOFF PASS** with 29 checks passed, worst hold
+0.056 ns at fast and power 24.799 mW. The clone was then moved to commit
8220125, which adds the trim stage's scan hold step (V12), and ``make
signoff SIGNOFF_FLAGS=--record`` ran the trim stage, finish, seal ring and
fill again from 23:12 UTC, and sign-off. It reads **SIGNOFF PASS** with 29
checks passed (runs/18-signoff-1.1.4.txt). The scan shift simulation, the
four-state simulation and the views passed. Of the project's checks only
the clock tree check failed (core_clk register skew, a release 1.2 target),
so ``make signoff`` ended with an error. ``signoff run
signoff/scarba.toml --release`` on the same database, with
runs/signoff.csv as that run wrote it, reads **SIGNOFF PASS** with 30
checks passed and the record 19 of 19 (runs/18-release-check-1.1.4.txt). The kit's extra DRC rules, with the main
ones, ran on the release's final.gds into their own --out from 23:33 to 00:47
UTC (4,416 s) and passed with no counted marker
(runs/18-extra-drc-1.1.4.txt). As on earlier GDS files, 838 Pad.fR markers
where the kit's bond pad meets its I/O cell lie inside the kit's cells and
are noted, not counted.

Before that run, a clean clone of commit 43032fa (the scan_out gates and
the trim stage's clock speed-up alone) was laid out and signed off from
21:03 UTC. Its sign-off failed two checks: electrical, on the test_mode
pad at 1.323 ns and one SRAM write enable at 0.620 ns (V11), and
exceptions, because the functional constraints' false path to scan_out
matched no path once test_mode gated it (commit 0fc859b drops it). Its
power read 24.801 mW and its hold +0.052 ns at fast (V12). The kit's extra
DRC rules on its GDS passed with no counted marker (4,377 s).

Where release 1.1.3's figures came from
---------------------------------------

Read from the two releases' own sign-off power tables
(build/signoff/power/instances.tsv, typical, on the workload) and from the
synthesized netlists, unit by unit. Release 1.1.3 drew 0.305 mW more than
release 1.1.2 (24.952 to 25.257 mW):

===================== ========== ========== =========
cells                 1.1.2      1.1.3      change
===================== ========== ========== =========
clock buffers         8.375 mW   8.525 mW   +0.150
clock dummy loads     0.563 mW   0.551 mW   -0.012
flip-flops            9.323 mW   9.348 mW   +0.025
other cells           0.975 mW   1.052 mW   +0.077
pads                  4.963 mW   5.029 mW   +0.066
SRAMs                 0.753 mW   0.753 mW   0
===================== ========== ========== =========

By unit, read_path (with sync_detect) rose by 0.088 mW, 0.870 to 0.958 mW.

- Pads: the whole rise is at scan_out. The chains' last registers drove
  the scan_out pads in functional mode, and the four pads took 190 uW in
  release 1.1.2 and 462 uW in release 1.1.3, where chain 0 ended on a
  busier register (scan_out[0] 91 to 215 uW). The ob_data and ob_clk pads
  did not change.
- Cells: of the synthesized netlist's 984 more cells, 998 are in the
  read_path unit (4,502 to 5,500 cells named u_core.u_read_path); every
  other unit is within 32 cells (bm_solver -32, with no RTL change).
  sync_detect alone, mapped by the same ABC script, grows from 1,243 to
  1,522 cells (+279, the 285 of release 1.1.3's record counted it before
  mapping). The rest comes from mapping the larger flat read_path: mapped
  alone, read_path grows from 5,038 to 5,828 cells. Mapping read_path's
  seven submodules apart was tried in synthesis and gave 119 fewer cells
  over the chip; it was not taken, as it changes every unit's netlist
  for 0.3% of the cells.
- Clock: 38 more clock cells (1,913 to 1,951) and 71 more balance buffers
  (245 to 316), with the 18 more sync_detect registers and a tree that the
  tree builder laid out anew.

Register skew. The project's clock tree check was run on release 1.1.3's
databases stage by stage:

============ ========================= ================= =================
database     parasitics                core_clk          rd_clk
============ ========================= ================= =================
cts.odb      placement estimate        0.282 ns          0.188 ns
groute.odb   global route estimate     0.297 ns          0.329 ns
route.odb    extraction at slow        0.447 ns          0.351 ns
final.odb    extraction at slow        0.434 ns          0.349 ns
============ ========================= ================= =================

The balance is met on the placement estimate and lost on the routed wires.
Register by register, with each reading's mean taken out, the final
extraction differs from the tree stage's placement estimate by -0.120 to
+0.227 ns on core_clk and -0.043 to +0.199 ns on rd_clk, and from the
global route's estimate by -0.083 to +0.096 ns and -0.036 to +0.037 ns.
The late ends are two nets:

- clknet_4_1_0 of the syndrome bank clock: its sg13g2_buf_8 stands at
  y = 998 um, north of the middle macro row, and its four leaves at
  y = 688 to 809 um, south of it. The extraction reads 0.20 pF and 0.278 ns
  of transition, where the placement estimate read under 0.13 ns. Its 31
  registers arrived 0.23 ns later than the estimate said, relative to the
  rest of core_clk, and set core_clk's maximum (2.715 ns).
- clknet_5_22_0 of the read clock, 0.19 pF and 0.251 ns, with the two
  far-register buffers of sync_detect's alias_room below it: 1.843 and
  1.824 ns, 0.11 ns after the next rd_clk register.

The early end of core_clk is the erasure map of receive_writer, behind a
clock gate (sg13g2_slgcp_1) that drives 152 um: the estimate read it
slower than the extraction, so the balance lifted it too little.

Tried for the skew
------------------

Each try below was judged on release 1.1.3's own databases or on a layout
of this release's placement, before the release run:

- Balancing again in the tree stage on the global route's estimate: the
  leaves were lifted towards the latest branch median of the global route,
  which added 1,898 buffers in the first round; the run was stopped. With
  the branch rounds as well, one gated branch overshot the target by
  0.1 ns and the global route's core_clk skew read 0.554 ns.
- Upsizing every clock net driver whose load transition on the global
  route exceeds 0.15 ns (21 drivers): rd_clk 0.333 to 0.205 ns on that
  estimate, but core_clk 0.290 to 0.418 ns, because the upsized trunk nets
  moved large parts of the tree earlier. Restricted to nets with at most 64
  registers below them and among the latest 1%, it picked 3 drivers: rd_clk
  0.199 ns, core_clk unchanged.
- The fix taken, in the trim stage on the ECO's extraction (doc/spec.rst,
  Clock trees), replayed on release 1.1.3's ECO database: six buffers
  changed (syndrome bank 4_1_0 and 4_0_0, syndrome accumulator 4_1_0,
  read clock 5_22_0 to sg13g2_buf_16; the far-register buffers of
  alias_room[0] and [1] to sg13g2_buf_8). core_clk skew 0.434 to 0.325 ns,
  rd_clk 0.349 to 0.189 ns; the bus window stayed at +0.117 / +0.096 ns
  at slow and +0.376 / +0.346 ns at fast, and the flow's own timing at
  slow and fast (both modes) did not move.

Results
-------

============================================= ================ ================
figure (project check or sign-off)            release 1.1.3    release 1.1.4
============================================= ================ ================
power at the workload, typical                25.257 mW        24.799 mW
  of which the four scan_out pads             462 uW           0.002 uW
  clock network                               9.165 mW         9.172 mW
core_clk register skew, slow                  0.434 ns         0.317 ns
rd_clk register skew, slow                    0.349 ns         0.186 ns
wire estimate, endpoints over 0.15 ns         7                5
core_clk before the ECO, extracted            +0.120 ns        -1.131 ns
worst setup (bus window's setup side)         +0.117 ns        +0.119 ns
core_clk setup, slow                          +0.309 ns        +0.323 ns
worst hold (func and shift, fast)             +0.071 ns        +0.076 ns
hold, func slow / shift slow / typical        +0.096 / +0.142  +0.099 / +0.223
                                              / +0.138 ns      / +0.131 ns
bus window at slow, setup / hold              +0.117 / +0.096  +0.119 / +0.099
bus window at fast, setup / hold              +0.376 / +0.346  +0.378 / +0.354
bus clock spread, slow                        0.017 ns         0.010 ns
clock slew at typical, worst pin              142.4 ps         78.0 ps
insertion delay, core_clk                     2.715 ns         2.610 ns
SRAM clock lead, least                        1.07 ns          1.05 ns
cell area                                     835,794 um2      836,288 um2
utilization                                   52.40%           52.43%
core data transition, worst                   1.175 ns         1.179 ns
synthesized / placed cells                    35,520 / 48,135  35,520 / 48,188
IR drop                                       0.19%            0.19%
coverage, lines / branches                    99.9 / 99.1%     99.9 / 99.1%
mutants, all / control                        28/30, 17/20     28/30, 17/20
============================================= ================ ================

The trim stage of the release run changed six clock buffers (syndrome
bank 4_1_0 and accumulator 4_1_0 and 4_0_0, read clock 5_22_0 to
sg13g2_buf_16; the far-register buffers of sync_detect's alias_room[0] and
[1] to sg13g2_buf_8), buffered the test_mode net and one SRAM write enable
(V11) and one read-path net at 97% of the core limit, gave ob_data[11],
[14] and [15] the larger register and the ob_clk register's bus branch an
sg13g2_buf_16 (V8), and put 11 delay cells on scan inputs short of hold at
fast (V12). The wire-estimate count and the extracted core_clk figure
before the ECO were read by scripts/check_wire_estimate.tcl on the run's
route.odb with its route_slow.spef, after the run; the slew of the worst
clock pin by flow/clock_slew.tcl on its final.odb.

Not met, or worse than release 1.1.3
------------------------------------

- core_clk register skew 0.317 ns against its 0.30 ns target: the latest
  registers (chien_forney and bm_solver, 2.60 to 2.61 ns) sit below no
  slow clock net, so the trim stage's rule leaves them.
- Before the ECO, core_clk reads -1.131 ns on the extracted wires against
  the -0.10 ns target: an o21ai_1 in buffer_ctl drives 0.18 pF into the
  data gate enable of bank 2/2 with a 2.69 ns transition, which the global
  route's repair left; the global route's estimate reads -1.241 ns there,
  so it is a repair miss, not an estimate error. The ECO buffers it.
- Hold at typical +0.131 ns against +0.138 ns; every other hold figure
  holds or improves.
- Cell area 836,288 um2, 494 um2 over release 1.1.3 and 1,673 um2 over
  release 1.1.1, from the gates, buffers and delay cells above.
- The trim stage's scan hold step reads hold on its own routed database
  before the delay cells' nets are routed again; sign-off then read
  +0.076 ns. The clock speed-up's thresholds (0.15 ns, 64 registers) were
  chosen on release 1.1.3's database and one run of this release.

