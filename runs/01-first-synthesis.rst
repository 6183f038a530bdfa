First synthesis and the Chien lane count
========================================

The first synthesis of the complete RTL sets CHIEN_LANES, the one sizing
parameter of the plan. The specification asks for the lane count within 4 to
16 that brings the chip nearest 32,000 cells. Both syntheses below ran
``flow/synth.tcl`` (Yosys, read_slang, flat, ABC mapped for delay at 7.299 ns
on the slow Liberty) on the same RTL, with only the parameter changed.

=========================================== =========== ===========
figure                                      8 lanes     4 lanes
=========================================== =========== ===========
logic cells without buffers and ties        36,869      34,719
all cells, with 66 pads and 9 macros        36,946      34,796
flip-flops                                  6,417       6,347
chip area reported by Yosys (um2)           2,011,860   1,980,328
=========================================== =========== ===========

One lane costs about 540 cells here, so 4 lanes come nearest 32,000 and the
RTL sets CHIEN_LANES = 4. The count stays above the plan's 32,000 because the
timing fixes of the first placement replicated control registers and held
every SRAM input in its own register (see the placement record), and the
solver needs 34 full GF multipliers for one iteration per two cycles.

With 4 lanes the search takes 30 cycles a codeword plus stalls, at most 188
cycles a group, which stays under the solver's 208. The bench's workload
still gives group_cycles 205, set by the solver.

Earlier syntheses of incomplete RTL during integration counted 32,506 logic
cells (before the read path and the timing fixes) and 38,069 (8 lanes, an
intermediate RTL). They are not comparable and are not used.
