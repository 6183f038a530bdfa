# Unit placement and timing at the slow corner
set unit $::env(UNIT)
set out $::env(UNIT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 2

# Read the kit views and the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog [file join $out $unit.v]
link_design $unit

# Core clock with the chip's uncertainty and late derate
create_clock -name core_clk -period 7.299 [get_ports clk]
set_clock_uncertainty -setup 0.219 [get_clocks core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Unit ports
# Inputs are taken from registers in the neighbouring units and outputs go to their registers, so
# each port gets a quarter of the period for the wire and logic on the far side.
set data_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_input_delay 1.8 -clock core_clk $data_inputs
set_output_delay 1.8 -clock core_clk [all_outputs]
set_load 0.01 [all_outputs]
set_case_analysis 0 [get_ports test_enable]

# Place the cells
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 5 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -density 0.62 -pad_left 1 -pad_right 1
source $platform/setRC.tcl
estimate_parasitics -placement

# List the registers with the most loads before repair adds buffers
set block [ord::get_db_block]
set fanouts {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  lappend fanouts [list $loads [$inst getName]]
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]
puts "registers: [llength $fanouts]"
puts "largest register fanouts:"
foreach entry [lrange $fanouts 0 7] {
  puts [format "  %5d  %s" {*}$entry]
}
set over 0
foreach entry $fanouts {
  if {[lindex $entry 0] > 32} {
    incr over
  }
}
puts "registers driving over 32 loads: $over"

# Repair fanout, slew and capacitance with buffers up to sg13g2_buf_8
foreach cell {sg13g2_buf_16 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} {
  set_dont_use [get_lib_cells $cell]
}
set_max_fanout 8 [current_design]
repair_design
detailed_placement
estimate_parasitics -placement

# Report the endpoints below 1.5 ns of slack, grouped by register name without indices
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.5]
set below 0
set failing 0
array set worst {}
array set count {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < 0.5} {
    incr below
  }
  if {$slack < 0.0} {
    incr failing
  }
  set name [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]|\$.*$|/[A-Z]+$} $name {} name
  if {![info exists worst($name)]} {
    set worst($name) 1.5
    set count($name) 0
  }
  incr count($name)
  set worst($name) [expr {min($worst($name), $slack)}]
}
puts "worst slack by register, endpoints within 1.5 ns:"
foreach name [lsort [array names worst]] {
  puts [format "  %-50s %5d %8.3f" $name $count($name) $worst($name)]
}
report_worst_slack -max -digits 3
report_tns -digits 3
puts "endpoints below 0.5 ns of slack: $below"
puts "endpoints failing: $failing"
puts "register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} -digits 3
puts "clock gate enables"
report_checks -path_delay max -to [get_pins -hierarchical */GATE] -group_path_count 4 -endpoint_path_count 1 -format end
puts "through ports"
report_checks -path_delay max -from [all_inputs] -group_path_count 4 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [all_outputs] -group_path_count 4 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 3
report_design_area
write_db [file join $out $unit.odb]
