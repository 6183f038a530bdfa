# Flow checks shared by the stages

# Fail on any supply pin that is not on a supply net of its kind
proc check_supply_pins {stage} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 20} {
          puts "$stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$stage: $open supply pins are not connected"
  }
  puts "$stage: every supply pin is connected"
}

# Fail on a macro outside the core, off the grid, overlapping another or its halo
proc check_macros {stage halo_side halo_edge} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isFixed]} {
      error "$stage: macro $name is not fixed"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "$stage: macro $name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "$stage: macro $name is not inside the core"
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  set dbu [$block getDbUnitsPerMicron]
  set side [expr {round(2 * $halo_side * $dbu)}]
  set edge [expr {round(2 * $halo_edge * $dbu)}]
  foreach a $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b name_b bx0 by0 bx1 by1
      if {$name_a eq $name_b} {
        continue
      }
      if {$ax0 < $bx1 + $side && $bx0 < $ax1 + $side && $ay0 < $by1 + $edge && $by0 < $ay1 + $edge} {
        error "$stage: macros $name_a and $name_b are closer than their halos"
      }
    }
  }
  puts "$stage: [llength $boxes] macros inside the core, on grid, apart by their halos"
}

