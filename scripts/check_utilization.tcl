# Utilization check of the finished chip
source flow/setup.tcl

# Read the database that CHECK_ODB names
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check utilization: FAIL, $odb_file is missing"
  exit 1
}
puts "check: reading $odb_file"
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set target 0.52

proc um2 {x0 y0 x1 y1} {
  return [expr {max(0, $x1 - $x0) * max(0, $y1 - $y0) / double($::dbu) / $::dbu}]
}

# Collect the macros and their halos within the core
set halos {}
set keep_out 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} {
    continue
  }
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  set box [$inst getBBox]
  set halo [list [expr {max([$box xMin] - round($halo_side * $dbu), [$core xMin])}] \
    [expr {max([$box yMin] - round($halo_edge * $dbu), [$core yMin])}] \
    [expr {min([$box xMax] + round($halo_side * $dbu), [$core xMax])}] \
    [expr {min([$box yMax] + round($halo_edge * $dbu), [$core yMax])}]]
  set keep_out [expr {$keep_out + [um2 {*}$halo]}]
  lappend halos $halo
}
if {[llength $halos] != 9} {
  puts "check utilization: FAIL, found [llength $halos] of 9 macros"
  exit 1
}

# Measure the rows outside the halos
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    set overlap [um2 [expr {max([$box xMin], $hx0)}] [expr {max([$box yMin], $hy0)}] \
      [expr {min([$box xMax], $hx1)}] [expr {min([$box yMax], $hy1)}]]
    set row_area [expr {$row_area - $overlap}]
  }
}
set core_area [um2 [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set outside_rows [expr {$core_area - $keep_out - $row_area}]
set free_area [expr {$core_area - $keep_out - $outside_rows}]
puts [format "check: core %.0f um2, macros with halos %.0f um2, outside rows %.0f um2, left for cells %.0f um2" \
  $core_area $keep_out $outside_rows $free_area]
if {$free_area <= 0} {
  puts "check utilization: FAIL, no row area left for cells"
  exit 1
}

# Sum the cell area
# Fill, decap and tap cells are left out. Tie, antenna and spare cells count as cells.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
}
if {$cells == 0} {
  puts "check utilization: FAIL, no standard cells in $odb_file"
  exit 1
}

# Size the core and die that the target gives for this cell area
# The specification's derivation: rows are flush with the west and east core edges, so only the
# inner short-side halos and two 40.32 um channels add to the row width, and the outer pin-edge
# halos of the north and south rows lie outside the core. The die adds 360 um on each side.
set row_width [expr {3 * $macro_width + 2 * (2 * $halo_side + 40.32)}]
set spec_keep_out [expr {(3 * $macro_width + 4 * $halo_side) * (3 * ($macro_height + 2 * $halo_edge) - 2 * $halo_edge)}]
set area_side [expr {sqrt($cell_area / $target + $spec_keep_out)}]
set core_side [expr {max($area_side, $row_width)}]
set die_side [expr {$core_side + 2 * (40 + 180 + 70 + 70)}]
puts [format "check: %d cells of %.0f um2 at %.0f%% need a core side of %.1f um (%.1f um for the area, %.1f um for the macro row) and a die side of %.1f um" \
  $cells $cell_area [expr {100 * $target}] $core_side $area_side $row_width $die_side]
puts [format "check: this core is %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Check the figure
# The specification states 52% without a tolerance, so the figure must round to 52 at that
# precision, from 51.5% up to but not including 52.5%.
set utilization [expr {$cell_area / $free_area}]
set verdict [expr {$utilization >= $target - 0.005 && $utilization < $target + 0.005 ? "PASS" : "FAIL"}]
puts [format "check utilization: %.2f%% (%.0f um2 of %.0f um2), limit %.1f%% to %.1f%% %s" \
  [expr {100 * $utilization}] $cell_area $free_area [expr {100 * $target - 0.5}] [expr {100 * $target + 0.5}] $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
