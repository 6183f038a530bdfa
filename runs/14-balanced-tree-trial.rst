Balanced clock tree and fitted wire estimate: trial
===================================================

This run tried the changes planned for release 1.2 on the RTL, floorplan and
pad ring of release 1.1.1: the clock branches balanced after the tree
builder, the wire estimate fitted to the design's own extraction, a 1.26 ns
transition limit on core data nets, and an ECO that keeps the routed pad
nets. It ran the flow of commit c32500b in a working copy, from an empty
build folder on 8 threads, and then ``make signoff`` without ``--record``.
It is a trial, not a release: the checkout was not clean, and the balance
step of that commit visited branches in an order that followed memory
addresses (fixed in 983dd43, see below).

Sign-off reads **SIGNOFF PASS** with 30 checks passed, the record 19 of 19
against release 1.1.1's runs/signoff.csv. The project's checks fail on two
items: the clock tree check (register skew over its targets, SRAM leads under
the floor) and the transition check (2 pins over 1.26 ns), so ``make
signoff`` exits 2. The scan shift simulation (four chains, 0 wrong bits), the
four-state simulation and the views passed; the views' read-back found the
ob_data and ob_clk arcs from core_clk at every corner.

::

  setup/func/slow_1p08V_125C         0.24161 ns, ob_streamer.stream_word[9] to g_buffer[2].g_bank[2] data gate
  output_setup/func/slow_1p08V_125C  0.11061 ns, ob_data[14]$_DFFE_PN0N_/Q to ob_data[14]
  output_hold/func/slow_1p08V_125C   0.093749 ns, ob_data[13]$_DFFE_PN0N_/Q to ob_data[13]
  hold/shift/fast_1p32V_m40C         0.066856 ns, corrector.stage2[6] to corrector.stage3[6]
  SIGNOFF PASS scarba: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check clock_tree: worst insertion 2.510 ns on core_clk, limit 3.5 ns, core_clk register skew
    0.405 ns over 0.30 ns, rd_clk register skew 0.287 ns over 0.20 ns, 7 SRAM clocks less than
    0.90 ns ahead of their registers FAIL
  check transition: worst 1.352 ns at g_buffer[1].g_bank[2].u_port.sram_address[7]/D over 97665
    core data pins at slow, 2 over the 1.26 ns limit FAIL

Stage times were 59 s for synthesis, 171 s for placement, 183 s for the
tree, 209 s for global route, 35 min for detailed route and 28 min for the
ECO.

Clock tree
----------

The tree builder puts the 37 core_clk gates on its macro tree with the
SRAMs, and each gate drives a subtree of up to five stages. In release 1.1.1
the gated registers arrived up to 0.5 ns after the free ones. The new step
(flow/clock_balance.tcl) brings every branch median to the latest one with
sg13g2_buf_2 chains, behind the gate where the branch is gated, and then
lifts leaves still more than 0.1 ns early. The tree stage reports::

  cts: balance round 1, core_clk: 38 branches, target 2.527 ns, farthest median 0.492 ns from it
  cts: balance round 4, core_clk: 38 branches, target 2.527 ns, farthest median 0.131 ns from it
  cts: leaf round 4, 221 leaves early by over 0.1 ns, changed 55 buffers
  cts: 402 buffers balance the branches

Read by the clock tree check at slow:

================================ ============ ============ ============ ============
figure                           1.1.1 final  trial, tree  trial,       trial final
                                              (estimate)   global route (extracted)
                                                           (estimate)
================================ ============ ============ ============ ============
core_clk register skew           0.877 ns     0.316 ns     0.402 ns     0.405 ns
rd_clk register skew             0.298 ns     0.273 ns     0.279 ns     0.287 ns
SRAM lead over its registers     0.18-0.48 ns not read     0.77-1.02 ns 0.72-0.98 ns
worst insertion                  2.406 ns     not read     2.583 ns     2.510 ns
scan_clk register spread (shift) 1.113 ns     not read     0.798 ns     0.784 ns
sign-off clock_skew_ns           1.057 ns                               0.749 ns
clock slew at typical            93.7 ps      76.4 ps                   96.0 ps
================================ ============ ============ ============ ============

The 1.1.1 column is read by the check of this commit, which extracts at slow
with the corner's capacitance scale, on release 1.1.1's final database; the
check's earlier extraction, without the scale, read 0.831 and 0.273 ns there.
Sign-off's clock_skew_ns is the shift mode's spread over every sink.

runs/clock_arrival.png (``make clock-picture`` on the trial's final
database) shows where the spread lies. 90% of core_clk's registers arrive
within 2.14 to 2.34 ns. The late tail (133 registers over 2.39 ns) sits on a
few free-tree leaves and chien_forney search leaves with long wires and on
the far registers that kept a buffer of their own; the early tail is on
bm_solver's auxiliary, locator and window leaves, which were within 0.1 ns of
the target at the tree stage and lost it on the routed wires. Lifting can only
delay a leaf, so the late tail sets the skew. The targets of 0.30 and 0.20 ns
are missed.

Three other forms were tried at the tree stage, on the same placement:

* sg13g2_buf_4 chains ahead of each gate's clock pin: core_clk 0.313 ns with
  321 buffers, but the chains toggle every cycle, and the gates' clock pins
  stayed a whole subtree ahead of their registers.
* A copy of each gate on every leaf of its subtree (885 copies of
  sg13g2_slgcp_1), the gate turned into a buffer: the weak copies drove their
  registers late, core_clk spread 0.67 ns and rd_clk 0.42 ns, for 6,400 um2
  more than the buffers they replaced.
* A copy ahead of each buffer above the leaves (186 copies): core_clk spread
  0.52 ns at the tree stage, and the copies cost about 5,700 um2.

The chains behind the gates were kept. The design review's U1 finds that the
gates' enables now lose their subtree's delay; in this run the worst setup
path still ends at a bank's data gate enable with +0.242 ns at slow.

The SRAMs keep their early place, and no balance buffer delays them (the
step stops with an error otherwise). Their lead of 0.72 to 0.98 ns is short
of the 0.90 ns floor derived in doc/spec.rst at seven of nine SRAMs, so hold
cells still make up the rest at those.

Determinism
-----------

The balance step of commit c32500b kept its branches in Tcl arrays keyed by
database handles, whose text follows memory addresses. Two global routes of
this trial from the same placement read core_clk +0.090 and +0.001 ns. From
983dd43 the branches and leaves are visited in order of cell and pin name, and
two tree stages from the trial's placement at 3 threads wrote byte-identical
databases with the trial's figures. This record's figures come from the
second of the two global routes.

Wire estimate
-------------

flow/wire_rc.tcl is fitted on release 1.1.1's routed database. The trial's
routed database, which the fit never saw, was read at slow with the platform's
values and with the fitted ones (scripts/check_wire_estimate.tcl, reusing
the flow's slow extraction):

======================================== ============== ==============
figure                                   platform       fitted
======================================== ============== ==============
endpoints within 0.3 ns on either one    49             39
largest difference                       -1.283 ns      -0.561 ns
endpoints differing by over 0.10 ns      33             12
endpoints differing by over 0.15 ns      29             11
worst setup on the estimate              +0.028 ns      +0.002 ns
worst setup on extraction                -0.090 ns      -0.090 ns
======================================== ============== ==============

Extracted against estimated capacitance, pins included, on the same database:

=============== ====== ============== ==============
half-perimeter  nets   platform       fitted
                       (sum, median)  (sum, median)
=============== ====== ============== ==============
under 50 um     33,465 0.850, 0.842   0.894, 0.885
50 to 100 um    5,029  0.927, 0.925   0.975, 0.975
100 to 200 um   2,554  0.962, 0.947   0.994, 0.998
200 to 400 um   1,715  1.080, 1.005   1.001, 0.988
400 to 800 um   483    1.115, 1.078   0.996, 0.991
over 800 um     225    1.193, 1.160   1.011, 1.004
=============== ====== ============== ==============

The 11 endpoints still over 0.15 ns are SRAM address registers and data gate
enables of the banks in the middle and south rows, whose nets run through the
crowded channels beside the macro pins. Their extra coupling is beyond any
per-layer value, so the 0.15 ns target is missed (the check fails). On the
database the values were fitted to, 46 endpoints stayed over 0.15 ns.

The routed database before the ECO is nearly closed now. The ECO reads::

  eco: setup slack -0.090 ns, hold slack 0.082 ns at slow, 0 nets with antenna violations
  eco: 0 register inputs short of hold in shift

against -0.962 ns on the extracted wires of release 1.1.1's detailed route,
which meets the target of -0.10 ns.

Transition limit
----------------

A limit of 1.0 ns on core data nets at slow added 12,300 um2 at placement
(695 slew violations, 4,101 buffers and 412 resized cells, against 182, 3,307
and 10 with Liberty's limit); 1.26 ns, the delay tables' last index below
Liberty's 2.51 ns, added 6,600 um2. With the limit in global route's
repair_design, that repair legalized the whole core after each buffer and had
placed three in 30 minutes, so the run was stopped and global route keeps
Liberty's limit. The finished layout reads 1.352 ns at worst, at two SRAM
address register inputs, because the ECO read each driver's slew at its
output only. From 8eda85c it reads the loads as well; that change has not
been run. Release 1.1.1 read 2.164 ns at worst on the same check.

ECO
---

The ECO now strips only the nets whose pins changed or moved. Before that
was adopted, 83 nets were rerouted on release 1.1.1's routed database with
every pad and macro net kept routed, in 10 minutes at 4 threads, with no
DRT-1010 and no violation left. In the trial the ECO buffered 17 drivers,
swapped 6 bus registers to sg13g2_sdfrbpq_2, added no shift-mode delay cells
and routed 897 nets again. It then read the bus window on its own database::

  eco: check: setup side, worst slack 0.111 ns, allowance 0.065 ns
  eco: check: hold side, worst slack 0.094 ns, allowance 0.065 ns
  eco: check: bus clock arrival 2.507 to 2.520 ns over 17 registers, spread 0.013 ns, limit 0.065 ns
  eco: check: setup side, worst slack 0.373 ns, allowance 0.135 ns     (fast)
  eco: check: hold side, worst slack 0.356 ns, allowance 0.135 ns      (fast)

Recovery against release 1.1.1
------------------------------

Figures from sign-off (power at the workload, area, placed cells) and from
scripts/census.tcl on each final database:

=============================== ============= ============= ==========
figure                          1.1.1         trial         change
=============================== ============= ============= ==========
power at the workload           24.95 mW      24.99 mW      +0.05 mW
clock network power             9.04 mW       9.09 mW       +0.05 mW
cell area                       834,615 um2   835,981 um2   +1,366 um2
utilization (sign-off's check)  52.33%        52.41%
placed cells                    47,153        47,517        +364
hold and delay cells            1,509         1,171         -338
                                24,641 um2    19,122 um2    -5,519 um2
buffers outside the clock tree  4,190         4,607         +417
                                44,698 um2    47,951 um2    +3,253 um2
clock tree cells (no balance)   1,728         1,708         -20
balance buffers                 0             402           +402
                                              3,647 um2     +3,647 um2
antenna diodes                  466           354           -112
worst setup (all modes)         +0.102 ns     +0.111 ns
worst hold (all modes)          +0.044 ns     +0.067 ns
shift-mode hold, fast           +0.044 ns     +0.067 ns
IR drop                         0.18%         0.185%
=============================== ============= ============= ==========

The balance removed a fifth of the hold cells, but the transition limit's
buffers and the balance buffers cost more than that, so power and cell area
both rose slightly, against the target that neither may rise. Both stay open.

One recovery was tried to global route: ``repair_timing -recover_power 100``
after placement's setup repair, with the core limit set. It took 8,100 um2
off at placement and 7,800 um2 at global route, but it sized cells down past
the transition limit (790 pins over 1.26 ns at placement, against 23) and
core_clk fell from +0.001 to -0.101 ns at global route. It was not adopted.

Open
----

* core_clk and rd_clk register skew: 0.405 and 0.287 ns against 0.30 and
  0.20 ns.
* SRAM lead: seven of nine SRAMs under the 0.90 ns floor.
* Wire estimate: 11 endpoints over 0.15 ns on a database the fit did not see.
* Transition: 2 pins over 1.26 ns, with a fix in 8eda85c not yet run.
* Power and cell area: +0.05 mW and +1,366 um2 against release 1.1.1.
* The kit's extra DRC rules were not run on this trial's GDS.
