# Spare cell check of the finished chip

# Read the database that CHECK_ODB names
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check spares: FAIL, $odb_file is missing"
  exit 1
}
puts "check: reading $odb_file"
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 150.0
set bin [expr {round($limit * $dbu)}]

# Find a net's tie
# An input is tied when its net is a supply net or is driven by a tie cell. The kit's tie cells
# have LEF class CORE, so they are known by name as well as by class.
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set tie [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match sg13g2_tie* [$master getName]]}]
    if {$tie && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# Collect the spare cells by group and by bin
# Each cell is named spare_COLUMN_ROW_FUNCTION, and the group is spare_COLUMN_ROW.
set groups {}
set spares 0
set untied 0
set unplaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spares
  if {![regexp {^(spare(?:_\d+)+)_} $name -> group]} {
    set group $name
  }
  dict incr groups $group
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} {
      puts "check: MISS $name/[[$iterm getMTerm] getName] is not tied"
      incr untied
    }
  }
  if {![$inst isPlaced]} {
    puts "check: MISS $name is not placed"
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y]
}
puts "check: $spares spare cells in [dict size $groups] groups, $untied inputs untied, $unplaced unplaced"
if {$spares == 0} {
  puts "check spares: FAIL, no instance named spare_* in $odb_file"
  exit 1
}

# Find the Manhattan distance to the nearest spare cell
# Distances run from the centre of a site to the centre of a spare cell. Manhattan distance is
# used because it is stricter than straight-line distance.
# Bins are as wide as the limit, so after ring r of bins any cell not yet seen is over r bins away.
proc nearest {x y} {
  set column [expr {$x / $::bin}]
  set row [expr {$y / $::bin}]
  set best inf
  for {set ring 0} {$ring <= 40} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists ::bins($i,$j)]} {
          continue
        }
        foreach cell $::bins($i,$j) {
          lassign $cell cx cy
          set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
        }
      }
    }
    if {$best <= $ring * $::bin} {
      break
    }
  }
  return $best
}

# Sample every row at the centre of one site in every 5 um and at its last site
set pitch 5.0
set samples 0
set far 0
set worst 0.0
set worst_place ""
foreach row [$block getRows] {
  set spacing [$row getSpacing]
  set step [expr {max(1, int($pitch * $dbu) / $spacing)}]
  set box [$row getBBox]
  set x0 [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set count [$row getSiteCount]
  set sites {}
  for {set site 0} {$site < $count} {incr site $step} {
    lappend sites $site
  }
  if {[lindex $sites end] != $count - 1} {
    lappend sites [expr {$count - 1}]
  }
  foreach site $sites {
    set x [expr {$x0 + $site * $spacing + [[$row getSite] getWidth] / 2}]
    set distance [expr {[nearest $x $y] / double($dbu)}]
    incr samples
    if {$distance > $limit} {
      incr far
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_place [format "%.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
puts "check: $samples row sites sampled, $far over $limit um from a spare cell, the farthest at ($worst_place) um"

# Check the spares
set verdict [expr {$far == 0 && $untied == 0 && $unplaced == 0 && $samples > 0 ? "PASS" : "FAIL"}]
puts [format "check spares: farthest site %.1f um (Manhattan), %d groups, %d cells, %d untied inputs, limit %.0f um %s" \
  $worst [dict size $groups] $spares $untied $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
