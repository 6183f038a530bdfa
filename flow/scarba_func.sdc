# Functional mode of scarba_chip

# Core clock
create_clock -name core_clk -period 7.299 [get_ports core_clk]
set_clock_uncertainty -setup 0.219 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Read channel clock
create_clock -name rd_clk -period 25.0 [get_ports rd_clk]
set_clock_uncertainty -setup 0.75 [get_clocks rd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rd_clk]

# SPI clock
create_clock -name spi_clk -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.2 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]

# Output bus clocks
# The bus clock gate passes core_clk during a burst, and the bus registers load on every second
# edge. ob_clk_div describes only those loading edges, so it is placed on the gate's output and
# not on the toggle register, whose output the clock tree builder cannot take as a root.
set bus_clock_gate [get_pins u_core.u_ob_streamer.u_bus_clock_gate.u_cell/GCLK]
create_generated_clock -name ob_clk_div -source [get_ports core_clk] -divide_by 2 $bus_clock_gate
set_clock_uncertainty -setup 0.438 [get_clocks ob_clk_div]
set_clock_uncertainty -hold 0.05 [get_clocks ob_clk_div]

# The forwarded clock leaves the toggle register on the same edges, so its latency at the port
# is traced from the gate output through that register and its pad.
create_generated_clock -name ob_clk -source $bus_clock_gate -master_clock ob_clk_div -divide_by 1 \
  [get_ports ob_clk]
set_clock_uncertainty -setup 0.438 [get_clocks ob_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ob_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test inputs
# test_mode low selects the functional clocks in both test clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# Scan inputs are held low by the board in this mode, and reach only the deselected scan data pins.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The test clock input of each clock mux is deselected by test_mode here. Case analysis already
# removes it from timing, but check_setup still sees core_clk on the read and SPI registers until
# the arc is disabled.
set_disable_timing -from A1 -to X [get_cells {u_core.u_rd_clock_mux.u_cell u_core.u_spi_clock_mux.u_cell}]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Read channel, against rd_clk at its pad
set rd_inputs [get_ports {rd_data[*] rd_lock rd_defect}]
set_input_delay -clock rd_clk -max 13.0 $rd_inputs
set_input_delay -clock rd_clk -min 2.0 $rd_inputs
set rd_outputs [get_ports {rd_gate rd_acq rd_sector}]
set_output_delay -clock rd_clk -max 13.0 $rd_outputs
set_output_delay -clock rd_clk -min 0.0 $rd_outputs

# Output bus, against ob_clk at its pad
set bus_outputs [get_ports {ob_data[*]}]
set_output_delay -clock ob_clk -max -1.0 $bus_outputs
set_output_delay -clock ob_clk -min 1.0 $bus_outputs
# The data registers and the ob_clk toggle register load on the same ob_clk_div edge, so data and
# forwarded clock leave together and the receiver samples on the following ob_clk edge. Setup is
# therefore checked against the ob_clk edge of the launch (multicycle 0) and hold against the same
# edge (multicycle -1), which times the +/-1 ns window at the pads. The testbench checks every bus
# word against the ob_clk edges at the ports.
set_multicycle_path -setup 0 -from [get_clocks ob_clk_div] -to $bus_outputs
set_multicycle_path -hold -1 -from [get_clocks ob_clk_div] -to $bus_outputs

# SPI, against spi_sck at its pad
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay -clock spi_clk -max 16.0 $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Forwarded clock port
# Its edges are timed against the data by the budgets above. This bound only keeps each edge within
# one core period of the loading edge of ob_clk_div.
set_output_delay -clock ob_clk_div -max 7.299 [get_ports ob_clk]
set_output_delay -clock ob_clk_div -min 0.0 [get_ports ob_clk]

# Interrupt, a level from a core_clk register
set_output_delay -clock core_clk -max 0.0 [get_ports irq]
set_output_delay -clock core_clk -min 0.0 [get_ports irq]
# The specification gives irq two core periods from its launching edge, because the 4 mA pad alone
# takes about 9 ns into the board load at the slow corner. The path ends at a port with no capture
# register on the chip, so the two-period check is the budget itself and cannot let a register
# take a wrong value. The host samples irq through its own synchronizer.
set_multicycle_path -setup 2 -to [get_ports irq]
set_multicycle_path -hold 1 -to [get_ports irq]

# Scan outputs
# In this mode test_mode holds each of them low through the gate at the end of its chain
# (doc/spec.rst, Test), so no path reaches them and none needs an exception.
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# Crossings between the asynchronous clocks
# A multi-bit value that changes while the other side samples it, such as a Gray pointer, must reach
# the synchronizer within one period of its source clock, so that the sampling edge never sees bits
# of two separate steps. Each pair below is bounded by the shorter of the two periods, which is the
# source period for both rd_fifo pointers: the write pointer steps at most once in 25 ns and its
# bound is the core period, and the read pointer steps once every 7.299 ns and its bound is that
# period. The bounds to spi_clk are the exception: the status snapshot that crosses there is frozen
# in its source domain while spi_csn is low and is read only after the command byte, at least
# 320 ns later, so one SPI period bounds it. The hold check between unrelated clocks means nothing
# and is dropped.
set core_clocks [get_clocks {core_clk ob_clk_div}]
set_max_delay -ignore_clock_latency 7.299 -from [get_clocks rd_clk] -to $core_clocks
set_false_path -hold -from [get_clocks rd_clk] -to $core_clocks
set_max_delay -ignore_clock_latency 7.299 -from [get_clocks spi_clk] -to $core_clocks
set_false_path -hold -from [get_clocks spi_clk] -to $core_clocks
set_max_delay -ignore_clock_latency 7.299 -from $core_clocks -to [get_clocks rd_clk]
set_false_path -hold -from $core_clocks -to [get_clocks rd_clk]
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks spi_clk] -to [get_clocks rd_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks rd_clk]
set_max_delay -ignore_clock_latency 40.0 -from $core_clocks -to [get_clocks spi_clk]
set_false_path -hold -from $core_clocks -to [get_clocks spi_clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks rd_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks spi_clk]

# spi_csn also enters the read and core domains through synchronizers. Its paths there start
# from the 16 ns input delay, so the bound is that delay plus one destination period.
set_max_delay -ignore_clock_latency 23.299 -from [get_ports spi_csn] -to $core_clocks
set_false_path -hold -from [get_ports spi_csn] -to $core_clocks
set_max_delay -ignore_clock_latency 41.0 -from [get_ports spi_csn] -to [get_clocks rd_clk]
set_false_path -hold -from [get_ports spi_csn] -to [get_clocks rd_clk]

# Asynchronous reset
# rst_n asserts at any time and releases through a reset synchronizer in core_clk and rd_clk, and
# directly in the SPI domain while spi_csn is high. The input delay only gives its paths a start.
# Bound its spread to the shortest period and drop the hold check, which no clock defines.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 7.299 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
