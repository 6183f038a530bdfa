First routed chip and whole sign-off runs
=========================================

This run took the RTL of commit a47e146 through every stage of the flow,
from synthesis to the merged GDS, and judged it with two whole runs of
``signoff run signoff/scarba.toml``. The flow ran on 10 threads (8 for the
GDS stage), the repair on extracted wires on 6.

Flow
----

============ ======== =====================================================
stage        time     result
============ ======== =====================================================
cts          43 s     169 spare-cell groups, 22 buffers split clock nets of
                      16 or 32 loads, 1,114 hold buffers
shift_hold   17 s     hold slack -0.496 ns before repair, +0.100 ns after
groute       7.5 min  0 overflow, 17.1% of the resources, decap on 6.0% of
                      the rows
route        14.5 min 0 router violations, 21 antenna nets, 0 after two
                      rounds of diodes
eco          11 min   setup -0.099 ns at slow on the extracted wires before;
                      152 buffers and 52 resized cells; 1,944 nets routed
                      again, 13 antenna nets, 0 after one round
finish, gds  3 min    47,695 cells, 378,321 vias streamed, seal ring, fill
============ ======== =====================================================

Timing of the final database in sessions of one corner (flow/timing.tcl,
nominal extraction):

============ =================== =================== ====================
clock        slow setup / hold   fast setup / hold   shift, slow / fast
============ =================== =================== ====================
core_clk     +0.508 / +0.137     +4.375 / +0.049     hold +0.137 / +0.049
ob_clk       +0.121 / +0.106     +0.373 / +0.359
ob_clk_div   +0.665 / +0.436     +4.271 / +0.164
rd_clk       +4.042 / +0.354     +8.179 / +0.108
spi_clk      +6.903 / +0.472     +13.634 / +0.162
============ =================== =================== ====================

What each try taught
--------------------

The first tree took 14 buffer stages from the pad to the registers, with a
buffer every 100 um, and hung the clock gates with the SRAMs on clusters up
to 833 um wide, so one leaf alone took 0.7 ns. A buffer every 250 um, macro
clusters of 120 um and level balancing brought the core_clk insertion to
2.2 ns at slow.

With both corners loaded, the bus clocks take the slow corner's latency up
to the bus clock gate at the fast one too. Hold repair then saw about 1 ns
of false miss into the bus registers and added delay cells that broke
setup at slow by 0.75 ns. The nets into the bus registers are now kept from
the hold repair, and the bus is judged in sessions of one corner.

After routing, the SRAM inputs missed hold by 0.21 ns at slow. Their hold
time is 0.85 ns and the extracted clock arrived 0.34 ns later at the port
registers than on the placement estimate. The repairs now give the SRAM
clock pins 0.3 ns more hold margin.

A detailed router started on the saved database stopped on the off-grid
jogs at the macro and pad pins (DRT-1010)::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(406.56, 481.53)
  end=(407.04, 505.68), layer Metal2 on net net2157

Antenna rounds therefore stay in the routing session, and the ECO removes
the wires of every net on a macro or pad pin before it routes.

The first ECO extracted the wires in its own session and then wrote the
database, which drops the router's patches. The sign-off run of that
database found 8,759 Min_Area markers on Metal2 and 747 on Metal3.
Extraction now runs in a session of its own (flow/extract.tcl), and the
routing rules pass.

Whole sign-off runs
-------------------

The first whole run judged the database of the first ECO (repair with a
setup margin of 0.6 ns and no slew or capacitance margin) and a fill of
squares on a fixed grid. The second judged the final database with the new
fill, whose per-polygon origins fell off the 5 nm grid. The third judged the
same database with the fill snapped to the grid, which is the final GDS of
this record.

=========== ========================= ========================= =========================
check       first run                 second run                third run
=========== ========================= ========================= =========================
slack       pass, setup +0.119 ns,    pass, setup +0.120 ns,    pass, setup +0.120 ns,
            hold +0.049 ns            hold +0.049 ns            hold +0.049 ns
electrical  25 slew and 36            4 capacitance pins over   4 capacitance pins over
            capacitance pins over     at slow                   at slow
            at slow
clocks      one clock pin at 181 ps   one clock pin at 175 ps   one clock pin at 175 ps
            at typical (limit 150)    at typical                at typical
drc         density only: GFil.g,     fill off the 5 nm grid:   pass (main rules,
            M2.j, M2Fil.h (8          808,568 markers on the    density included)
            windows), M3Fil.h (4),    metal1, 3, 4 and 5 filler
            M4Fil.h (2)               layers
parasitics  8 spare-cell tie nets     the same                  the same
            partly annotated
routing     46 port nets above        the same                  the same
            Metal5
lvs         pass                      pass                      pass
power, ir   24.7 mW, 0.18% drop       24.7 mW, 0.18% drop       24.7 mW, 0.18% drop
=========== ========================= ========================= =========================

The electrical misses were long nets on the smallest drivers, which the
placement estimate had shown short. The ECO now repairs slew and
capacitance with a 30% margin. The Metal2 windows over the routed core
stayed under 25% because the fill squares needed a whole pitch of free
space, so most gaps between routed wires took none. Fill patterns now only
need their own size, Metal1 and Metal2 get bars along the routing
direction, and a GatPoly-only pattern follows the Activ and GatPoly
crosses. Metal4 and Metal5 keep large squares alone, since with every
pattern they went over the 60% maximum.

The kit's density rules were read on the new fill before the second run
with an own script over 800 um windows at a step of 400 um: GatPoly 15.6%
over the chip (worst window 15.1%), Metal1 51.5% (34.1%), Metal2 49.8%
(27.1%), Metal3 54.9% (27.2%), Metal4 55.6% (29.3%), Metal5 58.8%
(35.7%).

The third run ends in SIGNOFF FAIL with 24 checks passed; routing,
parasitics, clocks and electrical fail and mutants is open. Its lines are in
runs/07-signoff-run3.txt, and each miss now stands in signoff/pending. A
fourth whole run on the same database and GDS, with those rows, reads
SIGNOFF OPEN with 25 checks passed, the record of the main figures among
them (runs/07-signoff-run4.txt). The
bond pad against its I/O cell gives 838 Pad.fR markers inside the kit's
cells, which the command notes and does not count.

Not run: the kit's extra DRC rules (left out by the configuration, as at a
release of this size), typical-corner timing in the flow, and any timing
or power figure of a whole workload at the fast corner.
