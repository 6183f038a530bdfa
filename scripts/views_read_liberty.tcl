# Read-back of the timing model of one corner
source scripts/views_setup.tcl
set corner $::env(VIEWS_CORNER)
set liberty_file $views_dir/${design}_$corner.lib
read_liberty $liberty_file
set cell [get_lib_cells ${design}_$corner/$design]

# Collect the pins, leaving out the bus groups that hold them
set pin_names {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    lappend pin_names [get_name $pin]
  }
}
set pin_names [lsort $pin_names]

# Count the arcs by role, and the pins that no arc reaches
# Keep each clock-to-output arc's clock and edges, and any arc from an output pin, which a reader of
# the model cannot use.
set arc_count 0
array set roles {}
array set clocked {}
set from_outputs {}
foreach arc_set [$cell timing_arc_sets] {
  incr arc_count [llength [$arc_set timing_arcs]]
  incr roles([$arc_set role])
  set from [$arc_set from]
  set to [$arc_set to]
  if {$from ne "NULL" && [get_property $from direction] eq "output"} {
    lappend from_outputs "[get_name $from] -> [get_name $to]"
  }
  if {$from ne "NULL" && $to ne "NULL" && [$arc_set role] eq "Reg Clk to Q"} {
    foreach arc [$arc_set timing_arcs] {
      lappend clocked([get_name $to]) "[get_name $from] [$arc from_edge_name] [$arc to_edge_name]"
    }
  }
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      set timed([get_name $end]) 1
    }
  }
}
set role_text [join [lmap role [lsort [array names roles]] {format "%s %d" $role $roles($role)}] ", "]
puts "views: read back $liberty_file: cell $design, [llength $pin_names] pins,\
  [llength [$cell timing_arc_sets]] arc sets, $arc_count arcs ($role_text)"
set untimed [lmap name $pin_names {expr {[info exists timed($name)] ? [continue] : $name}}]
puts "views: [llength $untimed] pins without arcs: [join $untimed " "]"

# Compare the pins with the ports of the database
set file [open $check_dir/liberty_$corner.txt]
set ports [lsort [gets $file]]
close $file
set missing [lmap name $ports {expr {$name in $pin_names ? [continue] : $name}}]
set extra [lmap name $pin_names {expr {$name in $ports ? [continue] : $name}}]
if {[llength $missing] > 0 || [llength $extra] > 0 || $arc_count == 0} {
  puts "views: FAIL $liberty_file has $arc_count arcs, lacks the ports {$missing} and has pins {$extra}\
    that the database lacks"
  exit 1
}
puts "views: the pins of $liberty_file are the [llength $ports] ports of the database"

# The output bus and its forwarded clock need arcs from the rising core_clk edge to both output edges
# (scripts/views_bus.sdc), on every bit, and no arc may start at an output pin.
set bus_pins [lsort -dictionary [lsearch -all -inline -glob $ports {ob_data\[*\]}]]
if {[llength $bus_pins] != 16} {
  puts "views: FAIL the database has [llength $bus_pins] ob_data ports, not 16"
  exit 1
}
set bus_missing {}
foreach name [list {*}$bus_pins ob_clk] {
  set have [expr {[info exists clocked($name)] ? $clocked($name) : {}}]
  if {"core_clk rise rise" ni $have || "core_clk rise fall" ni $have} {
    lappend bus_missing $name
  }
}
if {[llength $bus_missing] > 0 || [llength $from_outputs] > 0} {
  puts "views: FAIL $liberty_file lacks the clock-to-output arcs from core_clk of [llength $bus_missing]\
    bus pins {[join $bus_missing]}, and has [llength $from_outputs] arcs from output pins {[join $from_outputs ", "]}"
  exit 1
}
puts "views: ob_data\[15:0\] and ob_clk have their clock-to-output arcs from the rising core_clk edge"
