Closing run on the new floorplan
================================

One ``make signoff`` in a clean checkout of commit ce07ae3, with build/ a new
folder. The run was stopped twice between stages and started again in the same
checkout after flow fixes landed (commits 34edea7, 725ed2f, ce07ae3); each
restart reran the stages whose inputs' content changed, from the clock tree on.
The command's own lines are in runs/08-signoff-closing.txt. It reads SIGNOFF
FAIL: 24 checks pass, slack, clocks (a stale pending row only), electrical and
record fail, and routing (the tool row) and parasitics are open.

Changes judged here
-------------------

* Floorplan: short-side halo 39.6 um, core 1,489.44 x 1,489.32 um, die 2,216 um
  (goal die_area_um2 passes at 4,910,656 um2). The global routes of the freeze's
  floorplan showed 536 nets through the middle row, at most 293 in one gap; on the
  new floorplan 502 cross, at most 270 in one gap, with no overflow.
* Read-data registers at their SRAM pins: the SRAM outputs pass capacitance.
* Far registers on clock trunks buffered: worst clock pin 86.4 ps at typical
  after the tree (180.6 ps before on the same floorplan); sign-off ``clocks``
  passes every slew item.
* RTL of C4 and C5: bench 17 of 17, mutants 28 of 30 over all modules, coverage
  passes, gate-level simulation passes.

Before and after
----------------

============== ===================== ======================
class          runs/07, run 4         this run
============== ===================== ======================
setup          +0.120 ns              -0.494 ns (7 endpoints)
recovery       met                    -1.36 ns (991 endpoints)
hold           +0.049 ns              -0.028 ns (one shift path)
slew           met                    2 pins over at slow
capacitance    4 pins over            1 pin over (307.7 fF)
clock slew     175 ps, one pin        within 150 ps
parasitics     8 tie nets split       2 tie nets split
utilization    50.8%                  51.78%
die area       2,234 um square        2,216 um square
mutants        25 of 30               28 of 30
============== ===================== ======================

Diagnosis of what fails
-----------------------

The flow's extractions now take sign-off's maximum RC at slow. On those wires
the core reset's fanout tree, a chain of sg13g2_buf_1 that repair built, shows
slews up to 1.7 ns, and the ECO's repair did not replace it, so recovery misses
by 1.36 ns. The next step is a reset tree of stronger buffers before routing,
and an ECO that judges recovery as well. The two split tie nets come from the
router's wire order; routing them again cleared three of five. Not run: the
kit's extra DRC rules, the --release run, and a second ECO round.
