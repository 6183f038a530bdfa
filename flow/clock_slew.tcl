# Clock pin slew at typical
# Sign-off bounds the slew at every register clock pin at 150 ps at the typical corner. The tree
# is built at slow, so this session reads the typical views alone, lists the worst pins, and fails
# above 150 ps. After the tree it also counts the pins over 130 ps, which leave less than 20 ps for
# the routed wires.
set corners typ
source flow/setup.tcl
set stage $::env(TIMING_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints

# Estimate or extract the wires
if {$stage in {route eco final}} {
  extract_corner typ $build/${stage}_typ.spef
  set aim 0.150
} else {
  estimate_parasitics -placement
  set aim 0.130
}
set bound 0.150

# Collect the slew at every register clock pin
set slews {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend slews [list $slew [get_full_name $pin]]
}
if {[llength $slews] == 0} {
  error "clock slew: no register clock pins found"
}
set slews [lsort -real -decreasing -index 0 $slews]

# Report the worst pins and the count over the bound
set report [open $build/reports/${stage}_clock_slew_typ.txt w]
set over 0
set over_aim 0
foreach entry $slews {
  if {[lindex $entry 0] > $bound} {
    incr over
  }
  if {[lindex $entry 0] > $aim} {
    incr over_aim
  }
}
puts $report [format "Clock pin slew of %s at typical: %d pins, worst %.1f ps, %d over %.0f ps, %d over %.0f ps" \
  $stage [llength $slews] [expr {1000 * [lindex $slews 0 0]}] $over [expr {1000 * $bound}] $over_aim [expr {1000 * $aim}]]
foreach entry [lrange $slews 0 9] {
  lassign $entry slew pin
  set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]]
  puts $report [format "  %6.1f ps  %s  (driven by %s)" [expr {1000 * $slew}] $pin $driver]
}
close $report
set file [open $build/reports/${stage}_clock_slew_typ.txt]
puts -nonewline [read $file]
close $file
if {$over > 0} {
  error "clock slew: $over register clock pins over [expr {1000 * $bound}] ps at typical"
}
