Release 1.1
===========

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
29ad1e7 with build/ a new, empty folder, on 8 threads. The run took 2 h 16 min
in all, from 02:47 to 05:02 UTC. The flow took 94 min to reach GDS: detailed
routing took 40 min and the ECO 40 min, because other runs shared the machine. The
command reads **SIGNOFF PASS** with 29 checks passed
(runs/12-signoff-1.1.txt). The project's checks, the scan shift simulation,
the four-state simulation and the views passed as well.
``signoff run signoff/scarba.toml --release`` on the same database, with
runs/signoff.csv as the first run's ``--record`` wrote it, reads **SIGNOFF
PASS** with 30 checks passed and the record 19 of 19
(runs/12-release-check-1.1.txt). The kit's extra DRC rules, with the main ones, ran once on its GDS
(``signoff run signoff/scarba_extra_rules.toml --only drc``, from 04:23 to
06:59 UTC, 9,324 s) and passed with no counted marker
(runs/12-extra-drc-1.1.txt). As on earlier GDS files, 838 Pad.fR markers
where the kit's bond pad meets its I/O cell lie inside the kit's cells and
are noted, not counted.

::

  PASS  slack        42 of 42 items passed, 181 s
  PASS  drc          3 of 3 items passed, 1586 s
  PASS  lvs          25 of 25 items passed, 1676 s
  SIGNOFF PASS scarba: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  check utilization: 52.32% (834575 um2 of 1594985 um2), limit 51.5% to 52.5% PASS
  check clock_tree: worst insertion 2.299 ns on core_clk, limit 3.5 ns PASS
  check spares: farthest site 116.5 um (Manhattan), 144 groups, 1296 cells, 0 untied inputs, limit 150 um PASS
  check decap: 6.00% of row area (95695 of 1594985 um2), limit 5% PASS
  check bus_window: slack and clock spread within the allowances at slow and fast PASS

What changed since the candidate (runs/11)
------------------------------------------

- The ECO now lists hold misses in the shift mode on extracted wires at slow
  and at fast, and puts a delay cell on each (commit d448c96). This run put
  9 there.
- The ECO's setup margin is 0.35 ns instead of 0.2 ns (commit d448c96).
- The bus clock tree is built by hand (commit 29ad1e7; see below).
- The forwarded clock's extra stage is an sg13g2_buf_4 instead of an
  sg13g2_buf_2 (commit 29ad1e7).

Bus clock tree
--------------

In the candidate, the ob_clk toggle register was the last of the 17 bus
registers to see the clock. At slow on the global route its clock came
0.073 ns after ob_data[10]'s. It sat at the far end of a tree-builder leaf
that also drove ob_data[7:4]: the register was 294 um from the leaf buffer,
and the leaves reached up to 300 um.

flow/cts.tcl now removes the tree builder's buffers below the bus clock gate
and builds a one-dimensional H-tree along the column of bus registers. It
halves the column three times into eight equal regions. Each buffer stands
at the centre of its region, and every register sits four sg13g2_buf_8 below
the gate. Two variants were tried on the way and dropped, each on a figure:

- Buffers at the midpoints of the registers' own centres. This spread the
  clock by 0.088 ns at placement, because the registers crowd at the
  column's ends where macro halos push them.
- sg13g2_buf_4 leaves. A leaf of four registers gave a clock slew of 73 ps.

A leaf whose centre falls inside the keep-out of the middle SRAM (839 to
958 um, flush with the core's east edge) is left out. Its one register,
ob_data[6], joins the nearest leaf. An upper buffer whose centre falls there
stands at the keep-out's edge instead, because the legalizer had moved such
buffers by 47 and 67 um.

Spread of the clock's arrival over the 17 bus registers, and the bus window
at slow, in this run:

================================ ================= ================= =========
stage (parasitics)               window setup /    clock spread,     limit
                                 hold, slow        slow
================================ ================= ================= =========
global route (router's estimate) +0.038 / +0.081   0.063 ns          0.065 ns
detailed route (extracted)       +0.069 / +0.100   0.017 ns
after the ECO (extracted)        +0.089 / +0.089   0.020 ns
final, project check, slow       +0.089 / +0.089   0.020 ns
final, project check, fast       +0.363 / +0.358   0.008 ns
================================ ================= ================= =========

The global route reads the southern branch about 0.06 ns late. That branch
has to cross the middle SRAM, and the global router's guides for it run
929 um where the direct path is 597 um. The routed and extracted wires do
not show that delay: the spread there is 0.017 ns. The ECO moved the window
by 0.02 ns toward setup. The cause was not traced.

The window meets the bounce allowance of the specification's bus switching
budget on both sides at both corners (0.065 ns at slow, 0.135 ns at fast).
It does not meet the 0.1 ns setup margin: sign-off's worst setup is the
window's setup side, +0.089 ns from ob_data[0]. That pad is the one farthest
from its register, which the SRAM keep-out holds 141 um away.

An ECO step that tried the delay cell's master and the ob_clk pad buffer's
master was tried and not committed. It timed each trial on this run's routed
database with flow/eco.tcl in a scratch build folder. The step chose an
sg13g2_buf_2 delay cell with an sg13g2_buf_4 pad buffer, whose trial read
+0.092 / +0.068 ns. After the ECO's rerouting the same choice read
+0.115 / +0.054 ns, which misses the 0.065 ns hold allowance. The trial
reads the routed wires, and the ECO's rerouting moves the window afterwards.
A step of this kind would have to re-time its choice after routing.

======================================================== ==================
trial on the routed wires (slow setup / hold)            margin to targets
======================================================== ==================
as routed (sg13g2_buf_4 delay, sg13g2_buf_8 pad buffer)  +0.069 / +0.100
sg13g2_buf_2 delay, sg13g2_buf_4 pad buffer              +0.092 / +0.068
sg13g2_buf_4 pad buffer                                  +0.124 / +0.033
sg13g2_buf_2 delay                                       +0.045 / +0.126
sg13g2_dlygate4sd1_1 delay                               +0.157 / +0.003
second-level buffers of the northern branch sg13g2_buf_4 +0.037 / +0.137,
                                                         spread 0.073 ns
======================================================== ==================

A lead for the setup side, not a run: on a copy of the final database, with
the four inner leaf buffers of the bus tree (those of ob_data[6:4],
ob_data[7] with ob_clk, ob_data[9:8] and ob_data[11:10]) swapped to
sg13g2_buf_4 and the routed wires left as they were, the project's
bus_window check read +0.100 / +0.084 ns at slow with a spread of 0.033 ns,
and +0.369 / +0.356 ns at fast. The swap gives the registers of the outer
leaves, ob_data[0] and ob_data[15] among them, an earlier clock than the
rest. The swap was not routed, and its cells were not legalized.

Shift-mode hold
---------------

The ECO listed 9 shift-mode inputs below 0.05 ns of hold slack on the
extracted wires, and put an sg13g2_dlygate4sd3_1 on each. Sign-off's shift
hold is +0.103 ns at slow, +0.055 ns at typical and +0.044 ns at fast. In the
candidate it was -0.061, -0.070 and -0.074 ns. The worst path is still
spi_regs.mark_threshold to its read-domain copy, across the skew between the
SPI tree and the read tree.

Slack by stage on one parasitic model
-------------------------------------

core_clk setup at slow, functional mode, from flow/timing.tcl, one session a
corner, on copies of this run's databases:

============ ===================== ===================
stage        global-route estimate extracted wires
============ ===================== ===================
global route -0.288 ns             no wires
detailed     -0.289 ns             -0.962 ns
ECO          +0.103 ns             +0.310 ns
============ ===================== ===================

As in the candidate, detailed routing costs nothing on one model. The
estimate reads weak drivers on long nets too fast. The ECO's 0.35 ns margin
leaves +0.310 ns on core_clk, where the candidate kept +0.036 ns. Sign-off
reads the same +0.310 ns (setup/func/slow, chien_forney).

Clock skew
----------

These are the project check's figures at slow on the flow's extraction:

========== ================== ========= ===========================
clock      insertion, min-max skew      port registers, spread from
                                        the mean
========== ================== ========= ===========================
core_clk   1.239 - 2.299 ns   1.060 ns  (one port register)
rd_clk     1.312 - 1.584 ns   0.273 ns  0.066 ns over 12
spi_clk    1.315 - 1.331 ns   0.016 ns  0.009 ns over 49
ob_clk_div 2.052 - 2.071 ns   0.019 ns  0.010 ns over 17
========== ================== ========= ===========================

Sign-off's clock_skew_ns of 1.055 ns is the shift mode's spread over all
registers. The core_clk tree's gated branches still arrive up to about 1 ns
after the free ones. Not fixed.

Figures against release 1.0.1
-----------------------------

================================== ====================== ======================
class                              1.0.1 (runs/10)        1.1 (this run)
================================== ====================== ======================
verdict                            SIGNOFF PASS           SIGNOFF PASS
setup, worst (func, slow)          +0.113 ns              +0.089 ns (bus window)
setup, core_clk (func, slow)       +0.113 ns              +0.310 ns
hold, func, slow / fast            +0.069 / +0.058 ns     +0.089 / +0.055 ns
hold, shift, slow / typ / fast     +0.021 / - / +0.058 ns +0.103 / +0.055 /
                                                          +0.044 ns
bus window, slow (setup / hold)    +0.130 / +0.069 ns     +0.089 / +0.089 ns
bus window, fast (setup / hold)    +0.376 / +0.359 ns     +0.363 / +0.358 ns
bus clock spread, slow / fast      0.045 / 0.018 ns       0.020 / 0.008 ns
insertion delay, core_clk, slow    2.293 ns               2.299 ns
clock slew at typical              89.6 ps                95.9 ps
sign-off clock_skew_ns             1.10 ns                1.055 ns
slew and capacitance               no pin over            no pin over
utilization                        52.23%                 52.32%
spare-cell distance                116.0 um               116.5 um
decap                              6.00%                  6.00%
power at the workload              24.6 mW                24.9 mW
IR drop, VDD / VSS                 0.21%                  0.17% / 0.18%
DRC, LVS, antenna                  0, pass, clean         0, pass (25 of 25),
                                                          clean
signal wire on TopMetal1 / 2       0 / 0 um               0 / 0 um
die                                2,216 um square        2,216 um square
synthesized cells                  34,750                 34,855
placed cells (final database)      46,957                 47,148
mutants (all / control)            28 of 30 / 17 of 20    28 of 30 / 17 of 20
coverage (lines / branches)        99.9% / 99.2%          99.9% / 99.2%
scan shift, four chains            0 wrong bits           0 wrong bits
================================== ====================== ======================

The hold row of release 1.0.1 reads its shift figure at slow; its typical
figure is not in runs/10.

Not met or not done
-------------------

- The setup margin of 0.1 ns: +0.089 ns, on the bus window's setup side
  (ob_data[0]). core_clk keeps +0.310 ns.
- core_clk skew, 1.06 ns: not fixed.
- Keeping sg13g2_buf_1 out of placement's fanout repair was not tried.
