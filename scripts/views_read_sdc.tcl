# Read-back of the constraints of one mode
source scripts/views_setup.tcl
set mode $::env(VIEWS_MODE)
read_corner_libraries slow
read_db $db_file
set sdc_file $views_dir/${design}_$mode.sdc
read_sdc $sdc_file
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "views: read back $sdc_file on $db_file: [llength $clocks] clocks: $clocks"

# Write the constraints again, which must give the same file
file mkdir $check_dir
set again_file $check_dir/${design}_${mode}_again.sdc
write_sdc -no_timestamp $again_file
set file [open $sdc_file]
set first [read $file]
close $file
set file [open $again_file]
set second [read $file]
close $file
if {$first ne $second} {
  puts "views: FAIL $sdc_file changes when it is read and written again ($again_file)"
  exit 1
}
puts "views: $sdc_file reads and writes back unchanged, [llength [split $first \n]] lines"
