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
set arc_count 0
array set roles {}
foreach arc_set [$cell timing_arc_sets] {
  incr arc_count [llength [$arc_set timing_arcs]]
  incr roles([$arc_set role])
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
