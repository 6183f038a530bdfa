# Scan shift mode of scarba_chip

# Scan clock
# Both test clock muxes select core_clk, so every register shifts on this one clock.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test inputs
# test_mode high selects core_clk in both test clock muxes and hands rst_n straight to every register.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan data input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan ports, against the scan clock at its pad
# The tester drives scan inputs between 2 and 10 ns after each scan clock edge and strobes the scan
# outputs 10 ns before the next one, which leaves 20 ns of the 40 ns period to the chip.
set_input_delay -clock scan_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 2.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds functional inputs and the functional clocks still during shift and reads no
# functional output. They keep the scan port budgets so that every path into and out of the chains
# stays timed.
set held_inputs [get_ports {rst_n rd_clk rd_data[*] rd_lock rd_defect spi_sck spi_csn spi_mosi}]
set_input_delay -clock scan_clk -max 10.0 $held_inputs
set_input_delay -clock scan_clk -min 2.0 $held_inputs
set free_outputs [get_ports {rd_gate rd_acq rd_sector ob_clk ob_data[*] spi_miso irq}]
set_output_delay -clock scan_clk -max 10.0 $free_outputs
set_output_delay -clock scan_clk -min 0.0 $free_outputs
