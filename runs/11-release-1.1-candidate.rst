Release 1.1 candidate
=====================

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
0c5fa2b with build/ a new, empty folder, on 8 threads. The commit holds the
new pad ring (I/O supply pairs placed by the bus switching budget), the flow's
corners scaled as sign-off's, the hold repair that leaves the bus registers'
inputs out, and the flywheel without its CONFIRM exit. The flow reached GDS
in 76 minutes and the whole command took about 2 h. It reads **SIGNOFF FAIL**:
28 checks pass and ``slack`` fails on hold in the shift mode
(runs/11-signoff-candidate.txt). The project's bus window check fails at
slow as well. The candidate is therefore not released, and
``signoff run --release`` was not run on it.

::

  FAIL  slack        39 of 42 items passed, 137 s
          fail hold/shift/slow_1p08V_125C: -0.061155 ns (at least 0), u_core.u_spi_regs.sector_period[4]$_DFFE_PN1P_/Q to u_core.u_spi_regs.cfg_sector_period[4]$_DFFE_PN0P_/D; 5 of 13430 endpoints miss, by 0.2057 ns in all
          fail hold/shift/typ_1p20V_25C: -0.06964 ns (at least 0), ... 8 of 13430 endpoints miss, by 0.3595 ns in all
          fail hold/shift/fast_1p32V_m40C: -0.073751 ns (at least 0), ... 10 of 13430 endpoints miss, by 0.5143 ns in all
  SIGNOFF FAIL scarba (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

  check: hold side, worst slack 0.056 ns, allowance 0.065 ns
  check: bus clock arrival 2.201 to 2.280 ns over 17 registers, spread 0.079 ns, limit 0.065 ns
  check bus_window: failed at slow FAIL

Shift-mode hold
---------------

In the shift mode both test clock muxes hand core_clk to the read and SPI
trees, so the paths from spi_regs' configuration registers (SPI tree) into
their read-domain copies (cfg_sector_period, cfg_mark_threshold, cfg_window,
read tree), which are crossings in the functional mode, are timed as one
clock across about 1.03 ns of skew between the two trees. The shift stage
repairs hold on placement estimates with a 0.1 ns margin, and the ECO repairs
hold in the functional mode only, so nothing mends these paths on the routed
wires. On release 1.0.1 they were not among the worst; here the read tree
reaches cfg_sector_period[4] at 2.95 ns against 1.92 ns on the SPI side.

The fix (commit after this run) lists the shift mode's register inputs below
0.05 ns of hold slack on the routed database's extracted wires, in one session
for slow and one for fast (flow/shift_hold_misses.tcl), and the ECO puts an
sg13g2_dlygate4sd3_1 beside each whose functional setup slack at slow exceeds
1 ns. Commit d448c96 also raises the ECO's setup margin from 0.2 to 0.35 ns
(see Slack by stage). Both were replayed on this run's routed database, in a
scratch build folder, with the flow's own timing in one session a corner
(extracted wires, sign-off's scaling):

=================================== ============ ============ ============
figure                              this run     replay,      replay,
                                                 delay cells  and 0.35 ns
                                                 only         margin
=================================== ============ ============ ============
delay cells on shift-mode misses    0            18           18
shift hold, slow / fast             -0.061 /     +0.140 /     +0.145 /
                                    -0.074 ns    +0.051 ns    +0.050 ns
core_clk setup, slow                +0.036 ns    -0.018 ns    +0.341 ns
bus window, slow (setup / hold)     +0.112 /     +0.112 /     +0.107 /
                                    +0.056 ns    +0.056 ns    +0.057 ns
utilization                         52.27%       not read     52.29%
=================================== ============ ============ ============

The replays are not a sign-off run: the GDS, sign-off and the project's
checks were not run on them, and no clean-checkout ``make signoff`` of
commit d448c96 was made.

Bus window and clock spread
---------------------------

Sign-off's own bus window passes (its bound is the +/-1 ns window less the
uncertainty), but the project's check, which also takes the edge-shift
allowance of the bus switching budget, fails at slow on the hold side:
0.056 ns of slack against 0.065 ns. The setup side keeps 0.112 ns, so the
window is lopsided by about 0.03 ns. The clock's arrival over the 17 bus
registers spreads by 0.075 ns at slow in sign-off's reports (0.079 ns in
the flow's), with the ob_clk toggle register the latest (2.145 ns) and
ob_data[10] the earliest (2.070 ns): the toggle register shares a leaf with
ob_data[7:4] south of the clock gate, and the northern leaves arrive earlier.
Not fixed in this run. A balanced bus branch, and a smaller delay on the
forwarded clock to move about 0.03 ns from the setup side to the hold side,
are the next steps.

Corners of the flow against sign-off's
--------------------------------------

Sign-off writes its slow and fast SPEF as the nominal extraction with
``*C_UNIT 1.12 PF`` and ``0.88 PF`` and ``*R_UNIT 1 OHM``. With the flow's
corners scaled the same way, the flow's final report and sign-off agree:

=========================================== ============ ============
figure                                      flow         sign-off
=========================================== ============ ============
worst setup, func, slow                     +0.036 ns    +0.0358 ns
worst hold, func, fast                      +0.073 ns    +0.0726 ns
capacitance of reset_tree_u_core.core_rst_n 0.4442 pF    0.3967 pF x
_4_0_net (a long net) at slow                            1.12 = 0.4442 pF
=========================================== ============ ============

Slack by stage on one parasitic model
-------------------------------------

``make timing TIMING_PARASITICS=global_route`` times each stage's database
on the global router's estimate, in one session a corner. core_clk setup at
slow, functional mode:

============ ===================== ===================
stage        global-route estimate extracted wires
============ ===================== ===================
global route -0.282 ns             no wires
detailed     -0.283 ns             -0.795 ns
ECO          +0.008 ns             +0.036 ns
============ ===================== ===================

Detailed routing itself costs nothing on one model (-0.282 against
-0.283 ns). The drop of 0.51 ns on the routed database comes from the model:
the estimate reads weak drivers on long nets too fast. The worst path runs
from u_corrector.write_valid through four sg13g2_buf_1 fanout buffers
(1.66 ns) and an sg13g2_o21ai_1 that drives 101 fF with a 1.52 ns slew, to an
SRAM port's write gate. The ECO's buffering of near-limit drivers and its
resizing close most of the gap (+0.008 against +0.036 ns after it), but the
ECO's repair stops at its estimate of the changed nets (+0.125 ns), so the
routed result keeps only +0.036 ns, under release 1.0.1's +0.113 ns. A
setup margin of 0.35 ns in the ECO gave +0.341 ns in the replay above.
Keeping sg13g2_buf_1 out of placement's fanout repair was not tried.

The hold repair now cuts the bus registers' hold checks while it runs. Before
that change, the same pad ring read -0.636 ns of core_clk setup at global
route, on a path to an SRAM port's write gate through a delay cell that the
repair had put on ob_streamer's beat count; after it, global route reads
-0.282 ns and the beat count has no delay cell in front of its other loads.

Clock skew
----------

``make project-checks`` now prints each clock's skew. At slow on the
flow's extraction: core_clk 1.024 ns (1.201 to 2.225 ns), rd_clk 0.330 ns,
spi_clk 0.014 ns, ob_clk_div 0.071 ns. Sign-off's clock_skew_ns of 1.101 ns
is the shift mode's spread over all 6,358 registers, as in release 1.0.1
(runs/10-release-1.0.1.rst). Not fixed.

Figures against release 1.0.1
-----------------------------

================================== ====================== ======================
class                              1.0.1 (runs/10)        this run
================================== ====================== ======================
verdict                            SIGNOFF PASS           SIGNOFF FAIL (slack)
setup, worst                       +0.113 ns              +0.036 ns
hold, func, slow / fast            +0.069 / +0.058 ns     +0.056 / +0.073 ns
hold, shift, slow / fast           +0.021 / +0.058 ns     -0.061 / -0.074 ns
bus window, slow (setup / hold)    +0.130 / +0.069 ns     +0.112 / +0.056 ns
bus window, fast (setup / hold)    +0.376 / +0.359 ns     +0.371 / +0.350 ns
bus clock spread, slow / fast      0.045 / 0.018 ns       0.075 / 0.029 ns
insertion delay, core_clk, slow    2.293 ns               2.225 ns
clock slew at typical              89.6 ps                103.3 ps
slew and capacitance               no pin over            no pin over
utilization                        52.23%                 52.27%
spare-cell distance                116.0 um               116.5 um
decap                              6.00%                  6.00%
power at the workload              24.6 mW                24.9 mW
IR drop                            0.21%                  0.19%
DRC, LVS, antenna                  0, pass, clean         0, pass, clean
signal wire on TopMetal1 / 2       0 / 0 um               0 / 0 um
synthesized cells                  34,750                 34,855
placed cells                       46,957                 47,059
mutants (all / control)            28 of 30 / 17 of 20    28 of 30 / 17 of 20
coverage (lines / branches)        99.9% / 99.2%          99.9% / 99.2%
================================== ====================== ======================

Extra DRC rules on the new pad ring
-----------------------------------

The kit's extra DRC rules, with the main ones, ran on this run's GDS
(``signoff run signoff/scarba_extra_rules.toml --only drc``) and passed with no
counted marker in 8,845 s (runs/11-extra-drc-candidate.txt). The 19-pad
sides, with 2 um between pads and 12 um between bond pads, raise no Pad.bR
marker. As before, 838 Pad.fR markers where the kit's bond pad meets its I/O
cell lie inside the kit's cells and are noted, not counted. A release GDS
built from later commits has the same pad ring but was not checked.

Not run or not done
-------------------

- ``signoff run --release`` on this database: it fails on the same slack.
- The generated documents and the views of this database were not committed
  as release documents; doc/spares.rst remains that of release 1.0.1.
- The setup margin of +0.1 ns, the bus window allowance at slow, the bus
  clock spread and the clock skew are not met or not fixed in this run.
