Release 1.1.2
=============

Release 1.1.2 is the RTL with the six read-path and
crossing mends (doc/design_review.rst, W1 to W6) on the flow of release 1.2's
work (balanced clock branches, fitted wire estimate, 1.26 ns data net limit,
area recovery at placement and the trim stage), with three changes to the
ECO that the runs below called for (V5 to V7). The floorplan and pad ring
are those of release 1.1.1.

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
176e140 with build/ a new, empty folder, on 8 threads, from 11:35 UTC. The
flow reached GDS at 12:38 UTC (63 min; detailed routing 1,692 s, the ECO
1,244 s, the trim stage 38 s). The command reads **SIGNOFF PASS** with 29
checks passed (runs/16-signoff-1.1.2.txt). The scan shift
simulation, the four-state simulation and the views passed. Of the
project's checks, only the clock tree check failed (register skew, a
release 1.2 target), so ``make signoff`` ended with an error.
``signoff run signoff/scarba.toml --release`` on the same database, with
runs/signoff.csv as that run's ``--record`` wrote it in the clean checkout,
reads **SIGNOFF PASS** with 30 checks passed and the record 19 of 19, from
13:01 to 13:20 UTC (runs/16-release-check-1.1.2.txt). Main now
keeps this run's runs/signoff.csv.

The kit's extra DRC rules, with the main ones (``signoff run
signoff/scarba_extra_rules.toml --only drc`` into its own --out), ran on the
release's final.gds from 12:42 to 14:00 UTC (4,700 s) and passed with no
counted marker (runs/16-extra-drc-1.1.2.txt). As on earlier GDS files, 838
Pad.fR markers where the kit's bond pad meets its I/O cell lie inside the
kit's cells and are noted, not counted. With the release check above, every
release bar that release 1.1.1 met is met, so this is release 1.1.2; its
power at the workload is 0.006 mW over release 1.1.1's, a release 1.2
target (below).

Three runs came first and are not records of their own: a run of commit
c0786ef (the release 1.2 flow before these changes) in a clean clone, to
see the flow whole, a trial of the mended RTL at commit 2486f60 that
stopped in the trim stage, and replays of the ECO and the trim stage on
their routed databases in scratch build folders. Their findings follow.

Read-path and crossing mends
----------------------------

Each of the six defects (W1 to W6) has a bench test in tb/, written from
the specification and the defect's inputs, that fails on the RTL of commit
c0786ef and passes on release 1.1.2 (``tb/run.sh``, Verilator):

================== ==== =================================================
test               row  on c0786ef
================== ==== =================================================
config_stopped     W1   no sector at a mark three bits off under
                        MARK_THRESHOLD 2 after two writes with rd_clk
                        stopped
coast_early        W2   coasted sector 36 bits early at WINDOW 15: trailer
                        de9f, expected e400
coast_am1_damaged  W3   coasted sector with AM1 two bits off at WINDOW 15:
                        trailer de9f, expected c400
am_split_cycle     W4   AM2 1 bit past AM1's window: no burst with
                        trailer c400
resync_mark        W5   a mark ending in a resync window: sector lost
fifo_reset_phase   W6   fifo_valid changes between core_clk edges across
                        a read reset; write side between rd_clk edges
                        across a core reset (41 of 42 phases)
================== ==== =================================================

The first five run in the sign-off bench as well; fifo_reset_phase needs the
rd_fifo monitor, which only tb/run.sh builds. The sign-off bench's run of
resync_mark first failed after other tests, because AMs two bits off at
random places could leave one within a bit of the pattern; its sectors now
carry no AM. The read path's unit bench gained three cases (a mark in a
false sector's AM window, and two coasted sectors at WINDOW 15), the
reference models and the equivalence proof's reference copies follow the
new rules, and sign-off's mutants check found the core's copy of the overrun
enable stuck at 1 unkilled until the config test checked irq with the
overrun pending and its enable cleared.

Bus window (V5, V7)
-------------------

The run of commit c0786ef repeated runs/15's recovery trial: the ECO swapped
seven bus registers to sg13g2_sdfrbpq_2 on the estimate before its routing,
the legalizer moved ob_data[7]'s register 86 um from its pad for want of a
free site, and the window read +0.034 / +0.064 ns at slow (setup / hold,
allowance 0.065 ns). A swapped register is now locked at its place and the
cells that the wider master covers move aside. A replay on that run's
routed database kept every register at its pad and brought the setup side
to +0.124 ns, but the hold side stayed at +0.062 ns, at ob_data[10], whose
register was not swapped::

  route.odb  ob_clk register CLK 2.516 ns, ob_data[10] hold +0.080 ns
  eco.odb    ob_clk register CLK 2.540 ns, ob_data[10] hold +0.062 ns
             (clkbuf_bus_0_13, 1_5 and 3_3 output nets 7 to 8 fF heavier)

The two masters' clock pins have the same capacitance (2.75 fF at slow), so
the extra load is wire: the router reworked the bus clock nets beside the
swapped registers, and the ob_clk register's clock came later. Keeping a
swapped register's other nets out of the rerouting did not change it. The
ECO now swaps a register only under 0.11 ns of setup and while the worst
bus hold on the estimate stays at 0.075 ns or more. On the mended RTL the
bus hold was +0.067 ns before the swaps, so no register was swapped::

  eco: ob_data[15] kept as sg13g2_sdfrbpq_1, setup 0.109 ns, hold as sg13g2_sdfrbpq_2 0.113 ns, bus hold 0.067 ns
  eco: ob_data[0] kept as sg13g2_sdfrbpq_1, setup 0.102 ns, hold as sg13g2_sdfrbpq_2 0.164 ns, bus hold 0.067 ns
  check: setup side, worst slack 0.101 ns, allowance 0.065 ns
  check: hold side, worst slack 0.069 ns, allowance 0.065 ns

The window's setup side, +0.101 ns at ob_data[0], is the chip's worst setup
and meets the 0.1 ns margin by 0.001 ns.

Antenna repair before the ECO's routing (V6)
--------------------------------------------

The trial of the mended RTL stopped in the trim stage on RSZ-0074, "found
route to 1 pins, expected 2" for net4821, after the ECO had left -0.196 ns
of setup into buffer 1, bank 2's data gate. The ECO ran an antenna repair
after its buffering and sizing but before routing again, on the old wires
of the nets that those repairs had changed: it found 68 violations and put
284 and 49 diodes where those wires had gone. net4821, between fanout4822
and the buffer beside it, kept ANTENNA_181 283 um away, and its routed wire
to that diode slowed the gate's enable. Rebuilding the global route and
leaving out buffering in the trim stage did not help, since the net was what
it was. The ECO now repairs antennas only after its own routing, on the real
wires (39 nets, two rounds), and the trim stage then found nothing to do::

  trim: setup slack 0.216 ns, hold slack 0.244 ns at slow on the ECO's extracted wires
  trim: nothing to repair

Results
-------

Figures from sign-off and from scripts/census.tcl on each final database:

=============================== ============= ============= ==============
figure                          1.1.1         1.2 candidate 1.1.2
=============================== ============= ============= ==============
worst setup, sign-off           +0.102 ns     +0.008 ns     +0.101 ns
core_clk setup at slow          +0.254 ns     +0.008 ns     +0.216 ns
worst hold                      +0.044 ns     +0.055 ns     +0.059 ns
bus window at slow              +0.102 /      +0.114 /      +0.101 /
                                +0.110 ns     +0.087 ns     +0.069 ns
power at the workload           24.95 mW      25.01 mW      24.95 mW
clock network power             9.04 mW       9.11 mW       9.03 mW
cell area                       834,615 um2   837,453 um2   832,835 um2
utilization (project check)     52.33%        52.51%        52.22%
logic cells (synthesized)       34,855        34,855        34,488
placed cells                    47,153        47,629        47,431
buffers outside the clock tree  4,190         4,694         4,866
antenna diodes                  466           379           349
core_clk register skew          0.877 ns      0.404 ns      0.311 ns
worst core data transition      2.164 ns      1.249 ns      1.257 ns
ECO: near-limit buffers         (none)        106           152
ECO: nets routed again          every pad     981           1,086
                                and macro net
=============================== ============= ============= ==============

Sign-off's worst slack per mode and corner (report.json of the run):

====== ====== ============ ============
mode   corner setup        hold
====== ====== ============ ============
func   slow   +0.101 ns    +0.069 ns
func   typ    +0.282 ns    +0.149 ns
func   fast   +0.369 ns    +0.084 ns
shift  slow   +15.634 ns   +0.059 ns
shift  typ    +20.641 ns   +0.149 ns
shift  fast   +23.300 ns   +0.084 ns
====== ====== ============ ============

At slow the groups read core_clk +0.216 ns, ob_clk_div +1.144 ns, rd_clk
+3.821 ns and spi_clk +6.171 ns for setup, and the bus (ob_clk) +0.069 ns
for hold. The bench's figures: decoder rate 205 cycles, latency 1,261 cycles
(one more than release 1.1.1, from the extra register on rd_fifo's write
pointer), mark to rd_acq 4 cycles. Coverage is 99.7% of lines and 99.1% of
branches; mutants 28 of 30 over all modules and 17 of 20 in control logic,
with survivors 16 and 26 (all) and 94, 105 and 106 (control), noted in the
run's lines. Static IR drop is 0.18% (2.2 mV), DRC 0, LVS 25 of 25 items.

The project's checks: utilization 52.22%, transition 1.257 ns against
1.26 ns, spare cells 115.6 um, decap 6.00%, bus window PASS at slow and fast
(spread 0.044 and 0.016 ns), shift-mode insertion 2.668 ns. The clock tree
check failed: core_clk register skew 0.311 ns against 0.30 ns, rd_clk
0.230 ns against 0.20 ns, and four SRAM clocks less than 0.90 ns ahead of
their registers; insertion is 2.462 ns against 3.5 ns.

The RTL check's equivalence leaves 30 of 20,532 compare points, the read
path's correlator distances, to 20,000 random cycles instead of a proof,
as its note says.

Open
----

The release 1.2 targets that runs/15 left open stay open (signoff/pending):
register skew (above), power, at 24.952 mW against release 1.1.1's
24.946 mW, and the wire estimate's agreement with extraction. Read after
the run on its routed database with scripts/check_wire_estimate.tcl (its
own build folder)::

  check: estimate, 17894 endpoints, worst setup slack -0.038 ns
  check: extracted, 17894 endpoints, worst setup slack -0.175 ns
  check wire_estimate: 23 endpoints differ by more than 0.15 ns FAIL

against 6 endpoints on the release 1.2 candidate; before the ECO core_clk
reads -0.175 ns, against the -0.10 ns target.
