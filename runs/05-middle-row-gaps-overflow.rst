Middle-row gaps full at a Metal2 reserve of 0.65
================================================

This run repeated the flow of the wider-channel record on a newer netlist (34,624
logic cells) and added a setup margin of 0.3 ns to repair_timing in the
placement stage. Setup at global route had read up to 1.1 ns worse than the
placement estimate, on a path from ob_streamer at the east end of the south
band to the port of macro 2 of buffer 0 at its west end.

The margin did its job. Placed core_clk slack rose from +0.048 to +0.313 ns,
and the global-route figure from -1.075 to -0.330 ns, for about the same cell
area. Global routing, however, did not converge:

.. code-block:: text

   Metal2          242524         79128           32.63%             0 /  1 / 317
   Metal3          458089        134347           29.33%             1 /  0 / 26
   Metal4          597074         94668           15.86%             0 /  2 / 552
   Metal5          780495         47794            6.12%             1 /  0 /  7
   Total          2078182        355937           17.13%             2 /  3 / 902
   [INFO GRT-0303] Global routing runtime = 00:10:28

Cause
-----

All 902 overflow markers lie on vertical edges in the band of the middle
macro row, between y = 842 and 957 um, and 826 of them on edges of zero
capacity over the macros. Inside the gaps the vertical edges were full at 17
tracks a gcell (a third of Metal2 and 85% of Metal4). The two gaps give
about 600 vertical crossings at these reserves. The band move left 523 nets
crossing the row in this run, against 463 in the previous one, and together
with the wiring of the cells in the gap rows that was more than the gaps
held. The crossing count moves by about 60 from one netlist to the next, so
the earlier margin was not enough.

Fix
---

Metal2 keeps half of its tracks in reserve instead of 65%, which adds about
a sixth to the vertical capacity of the gaps. A region adjustment on the
middle row alone was tried first. It reported a Metal2 resource of
21,188,582 against 737,704 original tracks and was dropped.

============================ ============ ============
figure                       before       this run
============================ ============ ============
nets across the middle row   463          523
placed core_clk WNS (ns)     +0.048       +0.313
placed ob_clk WNS (ns)       -0.078       -0.091
global route core_clk (ns)   -1.075       -0.330
global route hold WNS (ns)   -0.533       -0.529
overflow                     0            902
cell area (um2)              736,737      736,641
utilization                  44.6%        44.6%
global route time            23 s         10 min 28 s
============================ ============ ============

The first column is a repeat of the wider-channel run's flow on the netlist
of 34,881 logic cells, without the margin.

Result
------

The next run, on a netlist of 34,719 logic cells, left 472 nets crossing the
middle row and routed without overflow:

.. code-block:: text

   Metal2          345813        100569           29.08%             0 /  0 /  0
   Metal4          597074         74167           12.42%             0 /  0 /  0
   Total          2181471        345416           15.83%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:17

========================== ==============
figure                     Metal2 at 0.5
========================== ==============
placed core_clk WNS (ns)   +0.323
placed ob_clk WNS / TNS    -0.083 / -0.511
placed ob_clk_div WNS      +0.482
placed rd_clk WNS          +5.626
placed hold WNS (ns)       -0.548
global route core_clk      -0.438 / -4.61
global route hold WNS      -0.527
overflow                   0
cell area (um2)            732,138
utilization                44.4%
========================== ==============

That run had fewer crossing nets than this one, so the new reserve has not
yet been shown against 523 crossings. At 0.5 the gaps hold about 690
vertical crossings. The worst global-route path still runs from the
streamer's beat counter in the east of the south band through the buffer
control to the write-enable register of a bank port, across about 1,100 um.
