# Output bus against core_clk, for the Liberty views only
# scripts/views_liberty.tcl reads this after flow/scarba_func.sdc. Sign-off reads that file alone and
# never this one, and the SDC view (scripts/views_sdc.tcl) stays sign-off's constraints.
#
# write_timing_model writes a clocked output's arcs against the port where the launching clock is
# defined. ob_data is launched by ob_clk_div, which is defined on the bus clock gate's output inside
# the chip, so the bus gets no arcs at all. ob_clk is a clock generated at the output port itself, so
# ob_clk gets arcs against itself, which a reader of the model warns about and cannot use.
#
# Deleting the two generated clocks leaves the bus registers and the ob_clk toggle register on
# core_clk, propagated from its pad through the clock gate, which is the same clock path that
# sign-off traces for ob_clk_div's source latency. Every bus output then gets a rising_edge arc from
# core_clk: the arc gives the delay from each core_clk edge that loads the bus (every second edge,
# while a burst runs) to ob_data and to the rising ob_clk, and to the falling ob_clk from the
# following edge. The receiver's window at the ob_clk pin is the difference of those arcs.
# The exceptions that name ob_clk_div together with core_clk keep core_clk, and the output delays and
# multicycle paths against the deleted clocks go with them. write_timing_model writes a clocked
# output's arcs from its arrivals and not from its output delays, so none are set here.
delete_generated_clock [get_clocks {ob_clk ob_clk_div}]
