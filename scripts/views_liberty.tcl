# Timing model of the chip at one corner
source scripts/views_setup.tcl
set corner $::env(VIEWS_CORNER)

# Time the functional mode at this corner
read_corner_libraries $corner
read_db $db_file
set ::clock_tree_built 1
read_sdc flow/scarba_func.sdc
# The model writer writes arcs only against clocks defined at input ports, so the output bus is timed
# here against core_clk at its pad instead of the generated bus clocks (see the file).
read_sdc scripts/views_bus.sdc
puts "views: read flow/scarba_func.sdc and scripts/views_bus.sdc, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Read back the corner's parasitics
# Ports, pad nets that join by abutment and unloaded outputs have no wires and stay unannotated.
set spef_file $views_dir/${design}_$corner.spef
read_spef $spef_file
with_output_to_variable annotation {
  report_parasitic_annotation
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "views: read back $spef_file: $unannotated drivers unannotated, $partial partially annotated"

# Write the model
set liberty_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty_file
puts "views: wrote $liberty_file"

# List the ports for the read-back
set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
file mkdir $check_dir
set file [open $check_dir/liberty_$corner.txt w]
puts $file [list {*}$ports]
close $file
