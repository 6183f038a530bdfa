# Constraints of one mode as the database reads them
source scripts/views_setup.tcl
set mode $::env(VIEWS_MODE)
read_corner_libraries slow
read_db $db_file
set ::clock_tree_built 1
read_sdc flow/scarba_$mode.sdc
puts "views: read flow/scarba_$mode.sdc on $db_file"

set sdc_file $views_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc_file
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "views: wrote $sdc_file with [llength $clocks] clocks: $clocks"
