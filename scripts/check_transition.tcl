# Core data net transition check
set corners slow
source flow/setup.tcl

# Read the database that CHECK_ODB names
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check transition: FAIL, $odb_file is missing"
  exit 1
}
set limit [expr {[info exists ::env(CHECK_TRANSITION_LIMIT)] ? $::env(CHECK_TRANSITION_LIMIT) : $core_transition_limit}]
puts "check: reading $odb_file"
read_db $odb_file
set ::clock_tree_built 1
read_constraints

# Extract the routed wires at slow as the flow and sign-off do
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "check transition: FAIL, $odb_file has no routed wires"
  exit 1
}
close [file tempfile spef_file .spef]
if {[catch {extract_corner slow $spef_file} message]} {
  file delete $spef_file
  puts "check transition: FAIL, the slow extraction did not read back: $message"
  exit 1
}
file delete $spef_file
report_worst_slack -max -digits 3

# Read the transition at every input pin of a core data net
# Port nets and the clock network are left out: the former carry the board's load and the
# constraints' limits, the latter the clock slew limit.
set worst 0.0
set worst_pin ""
set pins 0
set over {}
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
      || [llength [get_property $pin clocks]] > 0} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e10} {
    puts "check transition: FAIL, no transition at [get_full_name $pin]"
    exit 1
  }
  incr pins
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$pins == 0} {
  puts "check transition: FAIL, found no core data pins"
  exit 1
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "check: %.3f ns at %s" {*}$entry]
}

# Judge the worst pin against the limit
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "check transition: worst %.3f ns at %s over %d core data pins at slow, %d over the %.2f ns limit %s" \
  $worst $worst_pin $pins [llength $over] $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
