# Last setup repair on the ECO's routed and extracted database
# The ECO repairs setup on the extraction of the detailed route, then routes again the nets that it
# changed and puts antenna diodes on them, and both move the slack that it judged. In the release
# 1.2 candidate the ECO's antenna round put a diode on the 0.2 pF enable net of bank 1/2's data
# gate (g_buffer[1].g_bank[2].access), whose wire grew by 17 fF, and the path into that gate fell
# from +0.106 ns before the ECO to +0.008 ns at sign-off, short of the 0.1 ns setup margin. This
# stage reads the ECO's own extraction at slow and, where the functional setup slack is under
# 0.13 ns (the margin and 0.03 ns for the routing here), repairs setup to 0.15 ns on the extracted
# wires, with new and changed nets estimated from their placement, and routes again only the nets
# whose pins changed. On that candidate's final database one sizing and one pin swap took the path
# to +0.177 ns on that estimate.
source flow/setup.tcl
source flow/checks.tcl
source flow/repair.tcl
source flow/annotation.tcl

set trigger 0.13
set margin 0.15

exec env BUILD_DIR=$::env(BUILD_DIR) openroad -exit -no_splash flow/extract_eco.tcl >@stdout 2>@stderr
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
read_spef $build/eco_slow.spef

# The bus outputs are judged by the bus window check, and their nets are kept from repair.
hide_bus_outputs
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "trim: setup slack %.3f ns, hold slack %.3f ns at slow on the ECO's extracted wires" \
  $setup_slack $hold_slack]
if {$setup_slack >= $trigger} {
  puts "trim: nothing to repair"
  write_db $build/trim.odb
  exit
}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max $trigger] {
  puts [format "trim: %.3f ns into %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Lock every cell, so that only resized and new cells move, and note each net's pins
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set net_pins [$net getName] [pins_of $net]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair setup on the extracted wires
# As in the ECO, nets that the repair changes are estimated from their placement, and the smallest
# buffer is kept out.
global_route -start_incremental
est::set_parasitics_src placement
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_timing -setup -setup_margin $margin
puts [format "trim: setup slack %.3f ns after repair, on the extracted wires and the estimate of changed nets" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Legalize the resized and new cells, then unlock
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route again only the nets whose pins were added, changed or moved
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# A pin swap changes no cell, so the nets of swapped pins are found by their pins
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && [dict exists $net_pins $name] && [dict get $net_pins $name] ne [pins_of $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trim: $resized cells resized, $added added, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/trim_drc.rpt -verbose 1

# Repair the antennas of the routed again nets, as in the ECO
set antenna_nets [check_antennas]
puts "trim: $antenna_nets nets with antenna violations after the repair"
set round 0
while {$antenna_nets > 0 && $round < 3} {
  incr round
  repair_antennas -iterations 3
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/reports/trim_drc_antenna_$round.rpt -verbose 1
  set antenna_nets [check_antennas]
  puts "trim: $antenna_nets nets with antenna violations after round $round"
}
check_placement -verbose
check_supply_pins trim

write_db $build/trim.odb
