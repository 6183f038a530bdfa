# Fill cells and hand-off views of scarba_chip
source flow/setup.tcl
source flow/checks.tcl
source flow/annotation.tcl

read_db $build/trim.odb
set ::clock_tree_built 1
read_constraints

# Fill the remaining row sites
# Fill cells only: decap was placed before routing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins finish

# Write the database and the views
# The DEF and the netlist are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# Report timing on the extracted wires at slow
# The wires are read back from the SPEF, since the timer is not annotated by the extraction alone.
extract_corner slow $build/final_slow.spef
set split_nets [partly_annotated_nets]
puts "finish: [llength $split_nets] nets extracted only in part: $split_nets"
set split_file [open $build/split_nets.txt w]
puts $split_file $split_nets
close $split_file
set stage final
source flow/report.tcl
