Global route blocked by the middle macro row
=============================================

This run took the full netlist (38,069 logic cells without buffers and ties)
through placement and global routing on the first floorplan: a core of
1,449.6 x 1,451.5 um, macros 40.32 um apart with 10 um halos on their short
sides, and end strips of about 59 um between each macro row and the core edge.
Placement had no timing repair.

Global routing did not converge. After 20 extra iterations the router still
reported overflow on every layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          402915        294890           73.19%             3 / 23 / 57956
   Metal3          582550        441632           75.81%            38 /  3 / 92911
   Metal4          546080        227897           41.73%             3 / 22 / 36760
   Metal5          723996        269097           37.17%            20 /  2 / 30251
   Total          2255541       1233516           54.69%            64 / 50 / 217878
   [INFO GRT-0018] Total wirelength: 11109765 um
   [INFO GRT-0303] Global routing runtime = 00:11:22

Cause
-----

The macros block Metal1 to Metal4, and Metal2 and Metal4 are the only
vertical layers, so a net between the decoder band and the south band can
cross the middle row only in the two 40 um gaps or the end strips. After the
units were moved into their bands by name, about 511 nets still had to cross.
The gaps and strips held about 200 um of width, or about 830 tracks on both
layers before the router's reserve, and most of the overflow came from nets
that the router sent around the core through the space in front of the pads.
The wirelength of 11.1 m against about 3.4 m for a routable placement shows
the detours.

Placement also had a fault of its own. The band move mirrors cells across the
middle row and then calls incremental global placement, which skips its work
once every cell is placed (``GPL-0156 Identified all instances as placed.
Skipping incremental mode``). Legalization then moved cells up to 384 um and
raised HPWL by 30%.

Placed timing, slow corner, ideal clocks except the bus clocks:

========== ========== ========== ========
clock      WNS (ns)   TNS (ns)   failing
========== ========== ========== ========
core_clk   -2.376     -91.086    132
rd_clk     -1.204     -5.687     10
ob_clk     -1.331     -10.149    15
ob_clk_div -0.536     -2.113     8
========== ========== ========== ========

The rd_clk miss was a path inside the read path, from
``mark_align[0]`` to the enable of the 16-bit counter ``count_marks_missed``,
through 26 minimum-size gates and a fan-out tree of sg13g2_buf_1, and not an
input or output budget. The bus misses came from the data flops standing far
from their pads, each driving about 0.25 pF of wire straight into the pad.

Fix
---

The short-side halos were widened and the rows placed flush with the west and
east core edges, the band move restarts Nesterov placement from the moved
cells, and placement repairs design rules and setup. The record of the wider
channels gives the result.

Cell area was 777,285 um2 (50.7% of the core left by macros and halos). Hold
was not reported in this run.
