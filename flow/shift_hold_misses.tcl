# Shift-mode hold misses on extracted wires
set corners $::env(MISS_CORNER)
source flow/setup.tcl
set stage $::env(MISS_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
set ::env(SDC_FILE) flow/scarba_shift.sdc
read_constraints

# Extract the wires at this corner
extract_corner $corners $build/${stage}_${corners}_shift.spef

# List the register inputs below the margin
set margin 0.05
set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
set file [open $build/${stage}_shift_hold_misses_$corners.txt w]
set count 0
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ni {D SCD}} {
    continue
  }
  puts $file [format "%s %.4f" [get_full_name $pin] [get_property $path slack]]
  incr count
}
close $file
puts "shift_hold_misses: $count register inputs of $stage below $margin ns of hold slack in shift at $corners"
