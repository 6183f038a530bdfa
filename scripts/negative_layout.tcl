# Damaged copies that each layout check must reject
set odb_file $::env(CHECK_ODB)
set work $::env(NEGATIVE_DIR)
file mkdir $work
set failures 0

# Run a check on a database and expect it to fail
proc expect_failure {check odb} {
  puts "negative: check_$check on $odb"
  set ::env(CHECK_ODB) $odb
  set status [catch {exec openroad -exit -no_splash scripts/check_$check.tcl 2>@1} output]
  set verdicts [regexp -all -inline -line "^check $check: .*$" $output]
  foreach line $verdicts {
    puts "negative:   $line"
  }
  if {!$status || [llength $verdicts] != 1 || ![string match *FAIL* [lindex $verdicts 0]]} {
    puts "negative: MISS check_$check did not fail on $odb"
    incr ::failures
  }
}

# Read a fresh copy of the database
proc fresh_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::odb_file
  return $db
}

# Write a damaged copy and release it
proc write_copy {db name} {
  set path $::work/$name.odb
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  return $path
}

# Remove an instance, dropping any dont-touch mark on it and its nets
proc remove {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# Sum the row area in database units
proc row_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * double([$box dy])}]
  }
  return $area
}

# List the spare cells
proc spares {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

if {![file exists $odb_file]} {
  error "negative: $odb_file is missing"
}
puts "negative: damaging copies of $odb_file in $work"

# Remove one cell in four
set db [fresh_copy]
set block [[$db getChip] getBlock]
set count 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER" && [incr count] % 4 == 0} {
    remove $inst
    incr removed
  }
}
puts "negative: removed $removed of $count cells"
set fewer_cells [write_copy $db fewer_cells]

# Add unplaced buffers until the cells fill 54% of the rows
set db [fresh_copy]
set block [[$db getChip] getBlock]
set row_area [row_area $block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set buffer [$db findMaster sg13g2_buf_16]
set added 0
while {$cell_area < 0.54 * $row_area} {
  odb::dbInst_create $block $buffer extra_buffer_$added
  set cell_area [expr {$cell_area + [$buffer getWidth] * double([$buffer getHeight])}]
  incr added
}
puts "negative: added $added buffers"
set more_cells [write_copy $db more_cells]

# Replace the buffers below the clock pads with delay cells
# Only the buffers up to the first clock gate, mux or register are replaced, which is enough to
# lengthen every path from the pad. The routed wires are dropped, because they no longer meet the
# new cells' pins and would not extract, so the check estimates parasitics on this copy.
set db [fresh_copy]
set block [[$db getChip] getBlock]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set delay [$db findMaster sg13g2_dlygate4sd3_1]
set nets {}
foreach pad {u_pad_core_clk u_pad_rd_clk u_pad_spi_sck} {
  lappend nets [[[$block findInst $pad] findITerm p2c] getNet]
}
set slowed 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay
      incr slowed
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}
puts "negative: $slowed clock buffers replaced by delay cells"
set slow_clocks [write_copy $db slow_clocks]

# Slow one leaf of the free core_clk tree
# A delay cell in place of the buffer that drives the registers at the free tree's first leaf
# puts those registers about 0.5 ns late, which the register skew target must catch. The wires
# and the global routes are dropped, so the check reads this copy on the placement estimate.
set db [fresh_copy]
set block [[$db getChip] getBlock]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set leaf ""
foreach inst [$block getInsts] {
  if {$leaf ne "" || ![string match clkbuf_*core_clk_core_regs* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
      set leaf $inst
    }
  }
}
if {$leaf eq ""} {
  error "negative: found no leaf of the free core_clk tree"
}
$leaf swapMaster [$db findMaster sg13g2_dlygate4sd3_1]
puts "negative: leaf [$leaf getName] replaced by a delay cell"
set skewed_leaf [write_copy $db skewed_leaf]

# Cut one input of one spare cell from its tie
set db [fresh_copy]
set block [[$db getChip] getBlock]
set cut ""
foreach inst [spares $block] {
  foreach iterm [$inst getITerms] {
    if {$cut eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set cut "[$inst getName]/[[$iterm getMTerm] getName]"
      [$iterm getNet] setDoNotTouch 0
      $inst setDoNotTouch 0
      $iterm disconnect
    }
  }
}
puts "negative: cut $cut from its tie"
set untied_spare [write_copy $db untied_spare]

# Remove the spare cells within 400 um of the row site nearest the core centre
set db [fresh_copy]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {min(max($centre_x, [$box xMin]), [$box xMax])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best} {
    set best $distance
    set site_x $x
    set site_y $y
  }
}
set removed 0
foreach inst [spares $block] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $site_x) < 400 * $dbu && abs($y - $site_y) < 400 * $dbu} {
    remove $inst
    incr removed
  }
}
puts [format "negative: removed %d spare cells around (%.1f %.1f) um" $removed \
  [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
set far_spares [write_copy $db far_spares]

# Remove decap cells until they cover under 4.9% of the rows
set db [fresh_copy]
set block [[$db getChip] getBlock]
set row_area [row_area $block]
set decaps {}
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    lappend decaps $inst
    set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set removed 0
foreach inst $decaps {
  if {$decap_area < 0.049 * $row_area} {
    break
  }
  set master [$inst getMaster]
  set decap_area [expr {$decap_area - [$master getWidth] * double([$master getHeight])}]
  remove $inst
  incr removed
}
puts [format "negative: removed %d of %d decap cells, %.2f%% of the rows left" $removed [llength $decaps] \
  [expr {100 * $decap_area / $row_area}]]
set less_decap [write_copy $db less_decap]

# Delay the forwarded clock by a delay cell in place of its extra buffer
# The wires are dropped as for the slow clocks above, so the check estimates this copy.
set db [fresh_copy]
set block [[$db getChip] getBlock]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set ob_clk_delay [$block findInst u_pad_ob_clk_delay]
$ob_clk_delay setDoNotTouch 0
$ob_clk_delay swapMaster [$db findMaster sg13g2_dlygate4sd3_1]
set late_bus_clock [write_copy $db late_bus_clock]

# Run each check on its damaged copy and on a missing database
expect_failure utilization $fewer_cells
expect_failure utilization $more_cells
expect_failure clock_tree $slow_clocks
expect_failure clock_tree $skewed_leaf
expect_failure clock_tree_shift $slow_clocks
set ::env(CHECK_TRANSITION_LIMIT) 0.05
expect_failure transition $odb_file
unset ::env(CHECK_TRANSITION_LIMIT)
expect_failure spares $untied_spare
expect_failure spares $far_spares
expect_failure decap $less_decap
expect_failure bus_window $late_bus_clock
foreach check {utilization clock_tree clock_tree_shift transition spares decap bus_window} {
  expect_failure $check $work/missing.odb
}

# Report the verdict
if {$failures > 0} {
  puts "negative: FAIL, $failures checks passed a damaged copy"
  exit 1
}
puts "negative: PASS, every check rejected its damaged copy"
