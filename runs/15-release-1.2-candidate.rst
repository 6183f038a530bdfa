Release 1.2 candidate
=====================

The candidate for release 1.2 is the flow of commit 4c7a366: the balanced
clock branches, the fitted wire estimate, the core data nets' 1.26 ns
transition limit and the ECO that keeps routed pad nets (doc/spec.rst, Clock
trees, Data net transition and Wire estimate), with the ECO reading
transition at a driver's loads (8eda85c). The RTL, floorplan and pad ring are
those of release 1.1.1.

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
4c7a366 with build/ a new, empty folder, on 8 threads, from 19:44 UTC. The
flow reached GDS at 21:28 UTC (104 min; detailed routing 2,936 s, the ECO
1,993 s, with other runs beside it). The command reads **SIGNOFF PASS** with
29 checks passed (runs/15-signoff-1.2-candidate.txt). The scan shift
simulation, the four-state simulation and the views passed. Of the project's
checks, utilization and the clock tree check failed, so ``make signoff``
ended with an error. ``signoff run signoff/scarba.toml --release`` on the
same database, with runs/signoff.csv as that run's ``--record`` wrote it in
the clean checkout, reads **SIGNOFF PASS** with 30 checks passed and the
record 19 of 19, from 22:05 to 22:48 UTC
(runs/15-release-check-1.2-candidate.txt). Main keeps release 1.1.1's
runs/signoff.csv, since the candidate is not released.

**The candidate is not released.** It meets sign-off, but it misses two
targets that release 1.1.1 met: its worst setup slack is +0.008 ns at slow,
against the 0.1 ns margin (1.1.1: +0.102 ns), and its utilization is 52.51%,
0.01 points over the 52.5% band (1.1.1: 52.33%). Its power and cell area are
also above release 1.1.1's. Release 1.1.1 stays the signed-off release. The
kit's extra DRC rules, with the main ones, were started on the candidate's
GDS all the same (``signoff run signoff/scarba_extra_rules.toml --only drc``
into its own --out, from 21:31 to 00:58 UTC, 12,446 s on a loaded machine)
and passed with no counted marker (runs/15-extra-drc-1.2-candidate.txt). As
on earlier GDS files, 838 Pad.fR markers where the kit's bond pad meets its
I/O cell lie inside the kit's cells and are noted, not counted.

Setup margin
------------

Sign-off's worst setup path at slow runs from ob_streamer.beat[1] to the
data clock gate of buffer 1, bank 2 (+0.008 ns). Read at slow on the
extraction of the detailed route, before the ECO, the same endpoint had
+0.106 ns. The ECO's setup repair (0.35 ns margin) left it there, and its
antenna round then put a diode (ANTENNA_365) on the gate's enable net,
g_buffer[1].g_bank[2].access, driven by an sg13g2_nand2_2: that net went from
197 fF to 214 fF once routed again, and the next net, into the gate's
sg13g2_inv_1, from 140 fF to 153 fF. The ECO times nothing after its antenna
round, so the loss was first seen at sign-off.

Fix: a trim stage after the ECO (flow/trim.tcl, commit b2bf8fd) extracts the
ECO's database at slow in a session of its own and, where functional setup
is under 0.13 ns, repairs it to 0.15 ns on the extracted wires and routes
again only the nets whose pins changed. A replay of that stage on this
candidate's eco.odb, in a scratch build folder on 6 threads, read::

  trim: setup slack 0.008 ns, hold slack 0.247 ns at slow on the ECO's extracted wires
  trim: 0.008 ns into u_core.u_buffer_ctl.g_buffer[1].g_bank[2].u_port.u_data_gate.u_cell/GATE
  trim: setup slack 0.177 ns after repair, on the extracted wires and the estimate of changed nets
  trim: 1 cells resized, 0 added, 4 nets routed again

The stage took 1,354 s, most of it in the detailed router's passes over the
whole database for four nets, and routed them with no antenna violation.
finish.tcl and rejoin.tcl on its trim.odb then read core_clk +0.149 ns and
every group +0.114 ns at slow, and ``signoff run signoff/scarba.toml --only
slack,electrical`` on that final database (its own --out) passed both checks
with setup +0.114 ns (func, slow; the bus window's setup side), +0.287 ns
(typ) and +0.374 ns (fast), and hold +0.087 / +0.131 / +0.055 ns in the
functional mode and +0.070 / +0.131 / +0.055 ns in shift, at slow, typical
and fast. The replay did not run fill, the GDS, drc, lvs or the other
checks, so it is evidence for the stage, not a release.

Utilization, power and area
---------------------------

The candidate's ECO buffered 106 drivers near their slew or load limit,
against 17 in the trial of runs/14, because it now also reads the slew at
each driver's loads (8eda85c). Many of them are drivers that the ECO's own
repair_design had just brought to the 1.26 ns limit, so they stand at
1.26 ns, inside the 10% band of the near-limit rule. That took the transition
check from 1.352 ns to 1.249 ns, within its limit, and added 87 buffers
(1,330 um2) over the trial, which put the utilization 0.01 points over the
band.

Figures from sign-off and from scripts/census.tcl on each final database:

=============================== ============= ============= ============= ==========
figure                          1.1.1         trial (14)    candidate     against
                                                                          1.1.1
=============================== ============= ============= ============= ==========
power at the workload           24.95 mW      24.99 mW      25.01 mW      +0.06 mW
clock network power             9.04 mW       9.09 mW       9.11 mW       +0.07 mW
cell area                       834,615 um2   835,981 um2   837,453 um2   +2,838 um2
utilization (project check)     52.33%        52.41%        52.51%        +0.18
placed cells                    47,153        47,517        47,629        +476
hold and delay cells            1,509         1,171         1,171         -338
                                24,641 um2    19,122 um2    19,122 um2    -5,519 um2
buffers outside the clock tree  4,190         4,607         4,694         +504
                                44,698 um2    47,951 um2    49,281 um2    +4,583 um2
clock tree cells (no balance)   1,728         1,708         1,708         -20
                                              40,260 um2    40,260 um2
balance buffers                 0             402           402           +402
                                              3,647 um2     3,647 um2     +3,647 um2
antenna diodes                  466           354           379           -87
ECO: near-limit buffers         (none)        17            106
ECO: nets routed again          every pad     897           981
                                and macro net
=============================== ============= ============= ============= ==========

The balance removed 338 hold cells (5,519 um2), but its 402 buffers and the
transition limit's buffers cost more, so power and cell area rose. Recovery
at placement is the next step; see the end of this record.

Slack by mode and corner
------------------------

Sign-off's worst slack per mode and corner (report.json of the run):

====== ====== ============ ============
mode   corner setup        hold
====== ====== ============ ============
func   slow   +0.008 ns    +0.087 ns
func   typ    +0.287 ns    +0.131 ns
func   fast   +0.374 ns    +0.055 ns
shift  slow   +16.029 ns   +0.069 ns
shift  typ    +20.838 ns   +0.131 ns
shift  fast   +23.380 ns   +0.055 ns
====== ====== ============ ============

Shift-mode hold is +0.055 ns at fast (target +0.05 ns; 1.1.1: +0.044 ns),
and the ECO added no delay cells for it ("eco: 0 register inputs short of
hold in shift").

Bus window, from the ECO's check on its own database and the project check
on the final one (the same figures): slow +0.114 / +0.087 ns (setup / hold,
allowance 0.065 ns), fast +0.374 / +0.353 ns (allowance 0.135 ns); bus clock
spread 0.031 ns at slow and 0.015 ns at fast. Five bus registers were swapped
to sg13g2_sdfrbpq_2 before the ECO's routing, which routed 981 nets again and
left the bus pad nets of the other twelve as they were.

Slack by stage
--------------

core_clk setup at slow, functional mode:

======================= ============================ ===================
stage                   estimate (flow/wire_rc.tcl)  extracted wires
======================= ============================ ===================
global route            +0.042 ns                    no wires
detailed route          +0.043 ns (endpoint check)   -0.522 ns
final (after the ECO)                                +0.008 ns
======================= ============================ ===================

The -0.522 ns before the ECO is a single endpoint; the next is at -0.004 ns,
so the target of -0.10 ns is missed by that one path. It runs from
corrector.write_valid through three sg13g2_buf_1 fanout buffers and buffer
control's address decode to buffer 2, bank 2's sram_address[0] register,
whose last driver, an sg13g2_a21oi_1, drives a 215 fF net with a 2.73 ns
slew at slow. The ECO buffered it ("eco: buffer ... beside
u_core.u_buffer_ctl.cell_1254").

Wire estimate
-------------

scripts/check_wire_estimate.tcl on this candidate's routed database (before
the ECO), which the fit did not see, at slow:

======================================== ============== ==============
figure                                   platform       fitted
======================================== ============== ==============
endpoints within 0.3 ns on either one    50             36
largest difference                       -0.931 ns      -0.629 ns
endpoints differing by over 0.10 ns      25             6
endpoints differing by over 0.15 ns      25             6
worst setup on the estimate              +0.040 ns      +0.043 ns
worst setup on extraction                -0.522 ns      -0.522 ns
======================================== ============== ==============

Extracted against estimated capacitance, pins included:

=============== ====== ============== ==============
half-perimeter  nets   platform       fitted
                       (sum, median)  (sum, median)
=============== ====== ============== ==============
under 50 um     33,456 0.850, 0.843   0.894, 0.885
50 to 100 um    5,035  0.925, 0.924   0.974, 0.975
100 to 200 um   2,553  0.964, 0.949   0.997, 0.999
200 to 400 um   1,716  1.079, 1.013   1.002, 0.987
400 to 800 um   482    1.105, 1.068   0.987, 0.980
over 800 um     226    1.220, 1.185   1.031, 1.025
=============== ====== ============== ==============

Thirty of the 36 endpoints differ by under 0.10 ns. The six over 0.15 ns are
the sram_address[0] register above (-0.629 ns), buffer 1, bank 2's
sram_address[2] (-0.298 ns) and four data gate enables (+0.422, +0.413,
-0.295 and +0.166 ns), all at the banks' pins in the crowded channels beside
the macros. The target of 0.15 ns is missed.

Clock trees
-----------

The project's clock tree check at slow on the final database:

========== ================== ============== ===========================
clock      register insertion register skew  port registers, spread
                                             from the mean
========== ================== ============== ===========================
core_clk   2.094 - 2.498 ns   0.404 ns       (target 0.30 ns)
rd_clk     1.528 - 1.821 ns   0.292 ns       0.075 ns over 12 (target
                                             0.20 ns skew)
spi_clk    1.209 - 1.228 ns   0.019 ns       0.010 ns over 49
ob_clk_div 2.180 - 2.211 ns   0.031 ns       0.016 ns over 17
scan_clk   1.970 - 2.736 ns   0.766 ns       (shift mode)
========== ================== ============== ===========================

The SRAM clocks lead the registers in front of them by 0.748 to 0.999 ns;
eight of nine are under the 0.90 ns floor. Insertion is 2.498 ns at most
(limit 3.5 ns), and sign-off's clock slew at typical is 102.3 ps (limit
150 ps) and its clock_skew_ns 0.732 ns (1.1.1: 1.057 ns).
runs/clock_arrival.png draws core_clk's arrival at every register of this
candidate (``make clock-picture``).

Transition
----------

The transition check reads 1.249 ns at worst (u_core.u_buffer_ctl.cell_2217/B)
over 97,778 core data pins at slow, none over the 1.26 ns limit. Release
1.1.1 read 2.164 ns on the same check.

Recovery at placement
---------------------

``repair_timing -recover_power 100`` after placement's setup repair, followed
by repair_design under the core limit and a second setup repair, was judged
to global route on this candidate's placement (scratch build folders, 4
threads):

======================================================= ================= ===================== ==============================
variant                                                 area at placement cells at global route core_clk at global route
======================================================= ================= ===================== ==============================
none (the candidate)                                    -                 832,733 um2           +0.042 ns
margin 0.3 ns, nothing kept                             -6,915 um2        826,358 um2           +0.043 ns (recovery -0.444 ns)
margin 0.3 ns, every reset cone kept                    -2,712 um2        830,264 um2           -0.073 ns
margin 0.3 ns, reset cones kept, registers free         -2,785 um2        830,696 um2           +0.066 ns
margin 0.5 ns, bus cones kept                           -6,877 um2        826,258 um2           -0.198 ns
margin 0.5 ns, bus and gate enable cones kept (4768678) -6,835 um2        826,579 um2           -0.205 ns
======================================================= ================= ===================== ==============================

With nothing kept, the bus registers' reset fan-out was sized down (three
hold cells, then sg13g2_buf_1 and buf_2 on a 0.4 pF net) and read -0.444 ns of
recovery slack. The remaining misses at global route are single data gate
enables, which the ECO repairs.

The committed form (commit 4768678, without the trim stage) then ran as a
whole ``make signoff`` in a clean clone with an empty build folder, on 8
threads beside the other runs (detailed routing 4,040 s, the ECO 2,023 s).
Its figures, against the candidate:

================================== ================== ==================
figure                             candidate          recovery trial
================================== ================== ==================
cell area (census)                 837,453 um2        831,443 um2
utilization (cell area over rows)  52.51%             52.13%
buffers outside the clock tree     4,694 (49,281 um2) 4,694 (42,261 um2)
hold and delay cells               1,171              1,224
antenna diodes                     379                507
core_clk setup before the ECO      -0.522 ns          -0.089 ns
ECO: near-limit buffers, bus swaps 106, 5             114, 7
ECO: nets routed again             981                1,077
final, flow report, slow: core_clk +0.008 ns          +0.148 ns
final, flow report, slow: ob_clk   +0.114 ns          +0.034 ns
core data transition, worst        1.249 ns           1.109 ns
bus window at slow (setup / hold)  +0.114 / +0.087 ns +0.034 / +0.064 ns
================================== ================== ==================

Cell area falls 3,172 um2 below release 1.1.1's and the utilization is back
in its band, and the routed database before the ECO meets the -0.10 ns
target. But the bus window fails at slow: the ECO swapped ob_data[7]'s
register to sg13g2_sdfrbpq_2 on an estimated setup side of +0.118 to
+0.143 ns, the legalization moved the larger cell, and once routed again its
Q net carried 42 fF (20 fF in the candidate) with 0.474 ns from clock to Q,
so the window's setup side read +0.034 ns against the 0.065 ns bounce
allowance, and the hold side +0.064 ns. This is the ECO's bus swap judged
before its own reroute (K4, T5), which the change of placement exposed; the
trim stage does not touch the bus outputs.

The trial's ``make signoff`` (without --record, comparing with release
1.1.1's record) reads **SIGNOFF PASS** with 30 checks passed, the record 19
of 19 among them: setup +0.034 ns at slow (the bus window's setup side),
hold +0.048 ns (shift, slow) and +0.075 ns at fast in both modes, power
24.99 mW (clock network 9.10 mW) against release 1.1.1's 24.95 mW, cell area
831,443 um2, clock_skew_ns 0.750 ns, IR drop 0.184%. So the recovery brings
cell area under release 1.1.1's, but power stays 0.04 mW above it, and the
setup margin and the bus window's bounce allowance are missed. Its project
checks read::

  check utilization: 52.13% (831443 um2 of 1594985 um2), limit 51.5% to 52.5% PASS
  check clock_tree: worst insertion 2.476 ns on core_clk, limit 3.5 ns, core_clk register skew 0.370 ns over 0.30 ns, rd_clk register skew 0.289 ns over 0.20 ns, 8 SRAM clocks less than 0.90 ns ahead of their registers FAIL
  check clock_tree_shift: worst insertion 2.753 ns on scan_clk, limit 3.5 ns PASS
  check transition: worst 1.109 ns at u_core.u_syndrome.cell_3486/A over 97958 core data pins at slow, 0 over the 1.26 ns limit PASS
  check spares: farthest site 116.5 um (Manhattan), 144 groups, 1296 cells, 0 untied inputs, limit 150 um PASS
  check decap: 6.00% of row area (95695 of 1594985 um2), limit 5% PASS
  check bus_window: failed at slow FAIL

and the scan shift simulation, the four-state simulation and the views
passed.

Not met or not done
-------------------

- Setup margin: +0.008 ns against 0.1 ns; the trim stage is the fix, tried
  only as a replay on this candidate's database.
- Utilization: 52.51% against 52.5%.
- Power and cell area: +0.06 mW and +2,838 um2 against release 1.1.1.
- core_clk and rd_clk register skew: 0.404 and 0.292 ns against 0.30 and
  0.20 ns; eight SRAMs under the 0.90 ns lead.
- Wire estimate: 6 endpoints over 0.15 ns; before the ECO one endpoint reads
  -0.522 ns against the -0.10 ns target.
- Recovery trial: the bus window misses its allowance at slow after an ECO
  register swap; the flow on main (recovery and trim) has not been run as a
  whole.
