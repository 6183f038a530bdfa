# Scan inputs short of hold at fast on extracted wires
# Lists every register scan input (SCD) whose hold slack at fast, in the mode of SDC_FILE, is under
# MISS_MARGIN on the extraction of MISS_STAGE's database.
set corners fast
source flow/setup.tcl
set stage $::env(MISS_STAGE)
set mode [file rootname [file tail $::env(SDC_FILE)]]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
extract_corner fast $build/${stage}_fast_$mode.spef
set margin $::env(MISS_MARGIN)
set file [open $build/${stage}_scan_hold_misses_$mode.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ne "SCD"} {
    continue
  }
  puts $file [format "%s %.4f" [get_full_name $pin] [get_property $path slack]]
  incr count
}
close $file
puts "scan_hold_misses: $count scan inputs of $stage under $margin ns of hold slack at fast in $mode"
