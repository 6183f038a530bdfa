Release 1.1.3
=============

Release 1.1.3 is release 1.1.2's design with the copy-shift mend of sync
detection (doc/design_review.rst, W7 and W8), laid out by release 1.1.2's
flow with a trim stage that also balances the output bus's clock branches
and buffers nets that the ECO's routing left near the transition limit
(V8). Floorplan and pad ring are those of release 1.1.2.

The flow ran in a clean clone with build/ a new, empty folder, on 8 threads.
It was started at commit c16ddf2, the RTL mend, from 15:20 UTC and reached
GDS at 16:09 UTC (49 min; detailed routing 1,134 s, the ECO 850 s). The
bus window check then failed on its hold side, and the trim stage was
changed (commit 5a13eb0). In the same clone, moved to commit 5a13eb0,
``make signoff SIGNOFF_FLAGS=--record`` found synthesis to the ECO up to
date, since their inputs' content had not changed, and ran the trim stage
(282 s), finish, seal ring and fill again, then the sign-off command, from
17:21 UTC. It reads **SIGNOFF PASS** with 29 checks passed
(runs/17-signoff-1.1.3.txt). The scan shift simulation, the four-state
simulation and the views passed. Of the project's checks only the clock
tree check failed (register skew, a release 1.2 target), so ``make
signoff`` ended with an error. ``signoff run signoff/scarba.toml
--release`` on the same database, with runs/signoff.csv as that run wrote
it, reads **SIGNOFF PASS** with 30 checks passed and the record 19 of 19,
from 17:43 to 18:00 UTC (runs/17-release-check-1.1.3.txt). The kit's extra
DRC rules, with the main ones (``signoff run
signoff/scarba_extra_rules.toml --only drc`` into its own --out), ran on
the release's final.gds from 17:36 to 18:56 UTC (4,274 s) and passed with
no counted marker (runs/17-extra-drc-1.1.3.txt). As on earlier GDS files,
838 Pad.fR markers where the kit's bond pad meets its I/O cell lie inside
the kit's cells and are noted, not counted.

Copy-shift mend
---------------

Both defects are shown by bench tests in tb/, written from the
specification and the defects' inputs. They fail on the RTL of release
1.1.2 and pass on release 1.1.3 (``tb/run.sh``, Verilator, default build):

=============== ==== ===================================================
test            row  on release 1.1.2's RTL
=============== ==== ===================================================
coast_shift_id  W7   track 0x8862: DS taken 192 bits early, trailer b69f
                     (expected a400), 1,040 of 1,040 data words wrong.
                     The second input (track 0x9918) reads whole there
                     too.
coast_shift_vfo W8   all four sectors (96, 90 and 102 bits early at
                     WINDOW 15, 96 at 14): trailer be9f (expected a400),
                     header of copy 3, every data word erased
=============== ==== ===================================================

Both run in the sign-off bench too, joined to the entry of the earlier
coast tests, which stays at 12 runs. The unit read bench gained three cases
(coast_wide_late, coast_wide_early, coast_wide_early_14), which fail on
release 1.1.2's sync_detect and pass now (23 of 23). The model tests add the
two cases and the VFO2 threshold at 3 and 4 wrong bits, each with a variant
of the model that restores the old rule or another threshold and must fail
(27 of 27). The equivalence proof's reference copy follows the RTL;
``make formal`` passes and ``make formal-negative`` fails as it should.
tests/cases did not change. sync_detect grew from 1,100 to 1,385 generic
cells in Yosys, and the chip's synthesized cells from 34,536 to 35,520.

Bus window and transition (V8)
------------------------------

On the first run's final database the project's bus window check failed
at slow, and one core data pin was over the 1.26 ns limit::

  check: setup side, worst slack 0.120 ns, allowance 0.065 ns
  check: hold side, worst slack 0.060 ns, allowance 0.065 ns
  check: bus clock arrival 2.330 to 2.369 ns over 17 registers, spread 0.039 ns, limit 0.065 ns
  core data transition 1.266 ns at u_core.u_read_path.nibble[1]$_DFF_PN0_/D

The bus tree's branch of ob_data[15:8] (clkbuf_bus_1_12, 0.056 pF) reached
its registers at 2.330 to 2.333 ns, and the ob_clk register, on the other
branch (clkbuf_bus_1_5, 0.088 pF) with ob_data[7:0], at 2.357 ns, so
ob_data[8], 10, 12 and 13 sat 0.060 to 0.062 ns from the hold side's edge
with 0.18 ns of setup. The 1.266 ns net is an o21ai_1 driving 295 um of
wire after the ECO's routing.

Replays of the trim stage on that run's ECO database, each followed by the
bus window check, chose the fix:

========================================== ============= =============
change in the trim stage                   setup side    hold side
========================================== ============= =============
none (first run)                           +0.120 ns     +0.060 ns
early branch's first buffer sg13g2_buf_4   +0.042 ns     +0.109 ns
both first buffers sg13g2_buf_16           +0.123 ns     +0.064 ns
pad buffers of the short bits sg13g2_buf_4 +0.120 ns     +0.047 ns
ob_clk branch's first buffer sg13g2_buf_16 +0.099 ns     +0.096 ns
the same, and ob_data[11]'s pad buffer     +0.071 ns     +0.096 ns
sg13g2_buf_4
the same, and ob_data[11]'s register       +0.117 ns     +0.096 ns
sg13g2_sdfrbpq_2 (the stage as committed)
========================================== ============= =============

A lighter pad buffer made its register switch sooner (0.021 ns, from the
smaller load) and its pad later on a rising edge, because the pad's delay
follows its input slew, so it moved the bit the wrong way for hold and cost
setup on ob_data[11]. The committed stage gives the ob_clk register's
branch an sg13g2_buf_16 and ob_data[11], the slowest bit of the early
branch, an sg13g2_sdfrbpq_2 locked at its pad, and buffers the read-path
net. In the release run::

  trim: bus branch clkbuf_bus_1_5 to sg13g2_buf_16
  trim: ob_data[11] setup 0.135 ns, lead 0.025 ns, register to sg13g2_sdfrbpq_2, 0 cells moved aside
  trim: buffer u_core.u_read_path.u_rll_decode.pair1[1] (1.266 ns) beside u_core.u_read_path.cell_4785
  check: setup side, worst slack 0.117 ns, allowance 0.065 ns
  check: hold side, worst slack 0.096 ns, allowance 0.065 ns
  check: bus clock arrival 2.341 to 2.358 ns over 17 registers, spread 0.017 ns, limit 0.065 ns

Results
-------

Figures from sign-off's report.json and the project's checks on each
final database:

=============================== ============= =============
figure                          1.1.2         1.1.3
=============================== ============= =============
worst setup, sign-off           +0.101 ns     +0.117 ns
core_clk setup at slow          +0.216 ns     +0.309 ns
worst hold                      +0.059 ns     +0.071 ns
bus window at slow              +0.101 /      +0.117 /
                                +0.069 ns     +0.096 ns
bus window at fast              +0.369 /      +0.376 /
                                +0.352 ns     +0.346 ns
bus clock spread at slow        0.044 ns      0.017 ns
power at the workload           24.95 mW      25.26 mW
clock network power             9.03 mW       9.17 mW
cell area                       832,835 um2   835,794 um2
utilization (project check)     52.22%        52.40%
synthesized cells (sign-off)    34,536        35,520
placed cells                    47,431        48,135
core_clk register skew          0.311 ns      0.434 ns
rd_clk register skew            0.230 ns      0.349 ns
SRAMs under the 0.90 ns lead    4             0
worst core data transition      1.257 ns      1.175 ns
spare cells, farthest site      115.6 um      116.5 um
=============================== ============= =============

Sign-off's worst slack per mode and corner:

====== ====== ============ ============
mode   corner setup        hold
====== ====== ============ ============
func   slow   +0.117 ns    +0.096 ns
func   typ    +0.293 ns    +0.141 ns
func   fast   +0.376 ns    +0.071 ns
shift  slow   +15.876 ns   +0.142 ns
shift  typ    +20.749 ns   +0.138 ns
shift  fast   +23.336 ns   +0.071 ns
====== ====== ============ ============

At slow the worst setup is the bus window's setup side at ob_data[15],
and core_clk reads +0.309 ns. The bench's figures: decoder rate 205
cycles, latency 1,261 cycles, mark to rd_acq 4 cycles. Coverage is 99.9%
of lines and 99.1% of branches; mutants 28 of 30 over all modules and 17
of 20 in control logic, with the same five survivor sites as release
1.1.2. Static IR drop, DRC, LVS, antenna and routing pass (runs/17-signoff-
1.1.3.txt). The project's checks: utilization 52.40%, transition 1.175 ns,
spare cells 116.5 um, decap 6.00%, bus window PASS at slow and fast,
shift-mode insertion 2.747 ns. The scan chains are 1,597 flops each, with
0 wrong bits. The pinout check passes on the new database.

The clock tree check failed: core_clk register skew 0.434 ns against
0.30 ns and rd_clk 0.349 ns against 0.20 ns, both wider than in release
1.1.2; every SRAM's clock now leads its registers by 1.07 ns or more;
insertion is 2.715 ns against 3.5 ns.

Open
----

The release 1.2 targets stay open (signoff/pending). Power is 25.257 mW
against release 1.1.1's 24.946 mW, 0.31 mW more than release 1.1.2, for
about 1,000 more synthesized cells and a wider clock spread; the power was
not broken down further. Register skew is above. The wire estimate, read
after the run on its routed database with scripts/check_wire_estimate.tcl
(its own build folder)::

  check: estimate, 17950 endpoints, worst setup slack 0.095 ns (10 s)
  check: extracted, 17950 endpoints, worst setup slack 0.120 ns (20 s)
  check wire_estimate: 7 endpoints differ by more than 0.15 ns (20 s) FAIL

The RTL check proved every register, output and macro input equal to the
RTL in this run, without the note of release 1.1.2's run that left the
read path's correlator distances to random cycles. The worst clock pin at
typical reads 142.4 ps against 150 ps, at sync_detect's alias_room[0]
(67.9 ps in release 1.1.2); it was not traced further. No bench
variant with CHIEN_LANES 16 exists, so the new tests ran on the default
build only.
