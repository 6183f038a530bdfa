Placed timing of the trial netlist
==================================

This run took commit a47e146 (34,898 logic cells, CHIEN_LANES = 4) through
synthesis, floorplan, scan replacement, power grid, placement with repair and
global route, in 1 minute 52 seconds on 12 threads. Slack at the slow corner,
with 5% derates, the locked uncertainty, scan flops and clock gates, and
ideal clocks except the bus clocks:

============ ========== ========== =========
clock        WNS (ns)   TNS (ns)   failing
============ ========== ========== =========
core_clk     +0.385     0          0
ob_clk       -0.070     -0.322     12
ob_clk_div   +0.601     0          0
rd_clk       +5.704     0          0
spi_clk      +8.175     0          0
============ ========== ========== =========

Global route has no overflow (15.8% of the resources used) and reads core_clk
at -0.194 ns on 9 endpoints.

The worst core_clk path at placement now lies inside the solver, from a
Lambda coefficient to a partial discrepancy sum, with 0.385 ns to spare::

  Startpoint: u_core.u_bm_solver.solution_lambda[62]$_DFF_PN0_
  Endpoint: u_core.u_bm_solver.g_group[2].partial[10]$_DFF_PN0_
                                       0.385   slack (MET)

The forwarded bus clock misses by 0.070 ns. Data and clock leave matched
flip-flops on one clock-gate net and matched buf_8 cells into identical
16 mA pads, so the miss is the derate on the pads' 4.3 ns into the 10 pF board
load (4.512 ns late for the data, 4.053 ns early for the clock) and the
unbuffered gate net, whose 1.64 ns slew slows the data flip-flop's
clock-to-output by 0.06 ns::

     0.726    0.821 ^ u_core.u_ob_streamer.ob_data[15]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1)
     4.512    5.513 ^ u_pad_ob_data_15/pad (sg13g2_IOPadOut16mA)
     0.665    0.670 ^ u_core.u_ob_streamer.ob_clk$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4.053    4.882 ^ u_pad_ob_clk/pad (sg13g2_IOPadOut16mA)
                                     -0.070   slack (VIOLATED)

The clock tree will buffer the gate net, which is expected to remove the
slew term. The derate on the pads alone takes 0.46 ns of the 0.562 ns that
the +/-1 ns window leaves after the uncertainty, so this output stays the
tightest item of the chip. Clock tree, hold repair and routing were not run.
