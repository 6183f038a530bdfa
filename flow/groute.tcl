# Global routing of scarba_chip
set corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
source flow/repair.tcl

read_db $build/shift_hold.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route globally on Metal2 to Metal5
# Metal2 and Metal3 keep much of their tracks in reserve for the detailed router, which crowding on
# Metal2 slows most. Metal2 keeps half rather than two thirds, because with 0.65 the two gaps
# in the middle macro row held about 600 vertical crossings, and 523 crossing nets with the local
# wiring overflowed them. The routing tracks were made on the cell grid in the floorplan stage.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $build/reports/groute_congestion.rpt

# Repair on the routed wires
# Setup is repaired at slow on the global routes, and the changed nets are routed again
# incrementally. Hold is repaired at fast on the placement estimate: on the global routes every hold
# buffer reroutes its nets at once, and one such repair had not ended after 30 minutes. The ECO
# repairs hold again on the extracted wires. The core data nets' 1.26 ns limit is left to placement
# and the ECO for the same reason: with it here, repair_design legalized the whole core after each
# buffer and had placed three in 30 minutes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
hide_bus_outputs
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
estimate_parasitics -placement
repair_hold 0.05 10
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/groute_congestion_repair.rpt

# Repair antennas
# Diodes go in where a long wire would charge a gate beyond the technology LEF's ratio, with a 30%
# margin for the detailed router's own detours.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose

# Fill 6% of the rows with decap
# Decap goes in before detailed routing, on free sites spread evenly over every row, because
# decap placed after routing breaks the Metal1 spacing rule. The share is the specification's 5%
# of row area with a margin.
set decap_masters {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  lappend decap_masters [[ord::get_db] findMaster $name]
}
set row_area 0.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set x0 [expr {[$box xMin] - round($halo_side * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_side * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_edge * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_edge * $dbu)}]
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$y0 < $ry1 && $y1 > $ry0} {
        dict lappend occupied $ry0 [list $x0 $x1]
      }
    }
  } elseif {[$master isCore]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free_area 0.0
set gaps {}
foreach row $rows {
  lassign $row rx0 ry0 rx1 ry1 row_object
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied $ry0] ? [dict get $occupied $ry0] : {}}]]
  set x $rx0
  foreach span [concat $spans [list [list $rx1 $rx1]]] {
    lassign $span s0 s1
    set s0 [expr {min($s0, $rx1)}]
    if {$s0 > $x} {
      lappend gaps [list $x $s0 $ry0 [$row_object getOrient]]
      set free_area [expr {$free_area + double($s0 - $x) * ($ry1 - $ry0)}]
    }
    set x [expr {max($x, $s1)}]
  }
}
set share [expr {0.06 * $row_area / $free_area}]
set credit 0.0
set decap_area 0.0
set decap_count 0
foreach gap $gaps {
  lassign $gap x end y orient
  set credit [expr {$credit + $share * ($end - $x)}]
  foreach master $decap_masters {
    set width [$master getWidth]
    while {$credit >= $width && $x + $width <= $end} {
      set inst [odb::dbInst_create $block $master decap_$decap_count]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
      set credit [expr {$credit - $width}]
      set decap_area [expr {$decap_area + double($width) * [$master getHeight]}]
      incr decap_count
    }
  }
}
global_connect
check_placement -verbose
puts [format "groute: %d decap cells on %.1f%% of row area" $decap_count [expr {100.0 * $decap_area / $row_area}]]

# Check supplies of the new cells
check_supply_pins groute

# Report timing on the routed wires
estimate_parasitics -global_routing
set stage groute
source flow/report.tcl

write_db $build/groute.odb
