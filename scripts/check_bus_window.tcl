# Output bus window and bus clock spread check

# Judge each corner in a session of its own
# With several corners loaded the bus clocks take the slow corner's latency at the fast one too, so
# the top session runs one session a corner and reads their verdicts.
if {![info exists ::env(CHECK_CORNER)]} {
  set failed {}
  foreach corner {slow fast} {
    set status [catch {exec env CHECK_CORNER=$corner [info nameofexecutable] -exit -no_splash [info script] 2>@1} output]
    puts $output
    if {$status || ![regexp -line "^check: bus window $corner PASS$" $output]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    puts "check bus_window: failed at $failed FAIL"
    exit 1
  }
  puts "check bus_window: slack and clock spread within the allowances at slow and fast PASS"
  exit 0
}

set corners $::env(CHECK_CORNER)
source flow/setup.tcl

# Read the database that CHECK_ODB names
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check: bus window $corners, $odb_file is missing FAIL"
  exit 1
}
puts "check: reading $odb_file at $corners"
read_db $odb_file
set ::clock_tree_built 1
read_constraints

# Extract the wires, or estimate them before routing
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}
if {$routed} {
  close [file tempfile spef_file .spef]
  extract_corner $corners $spef_file
  file delete $spef_file
} elseif {$guided} {
  puts "check: no routed wires, estimating from the global route"
  estimate_parasitics -global_routing
} else {
  puts "check: no routed wires, estimating from placement"
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3

# Allowances for the edge shift from supply bounce
# The specification's bus switching budget gives these for each side of the window, and a third of
# the window margin that release 1.0 reached (0.199 ns) for the clock's arrival spread at the bus
# registers.
set allowance [dict get {slow 0.065 fast 0.135} $corners]
set spread_limit 0.065

# Read the worst slack on each side of the window
set bus_outputs [get_ports {ob_data[*]}]
set verdict PASS
foreach {delay side} {max setup min hold} {
  set paths [find_timing_paths -to $bus_outputs -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] != 16} {
    puts "check: bus window $corners, [llength $paths] of 16 bus outputs timed on the $side side FAIL"
    exit 1
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts [format "check: %s side, worst slack %.3f ns, allowance %.3f ns" $side $worst $allowance]
  if {$worst < $allowance} {
    set verdict FAIL
  }
}

# Read the clock's arrival at the bus registers
set registers [get_fanin -to [get_ports {ob_data[*] ob_clk}] -startpoints_only -only_cells -flat]
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name $pin]) 1
}
set arrivals {}
foreach pin [get_pins -of_objects $registers] {
  if {[info exists clock_pin([get_full_name $pin])]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] != 17} {
  puts "check: bus window $corners, found [llength $arrivals] of 17 bus register clock pins FAIL"
  exit 1
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "check: bus clock arrival %.3f to %.3f ns over 17 registers, spread %.3f ns, limit %.3f ns" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread $spread_limit]
if {$spread > $spread_limit} {
  set verdict FAIL
}
puts "check: bus window $corners $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
