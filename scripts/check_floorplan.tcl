# Floorplan and scan check of the placed chip

# Read the database that CHECK_ODB names (build/flow/place.odb from make)
set odb_file $::env(CHECK_ODB)
puts "check: reading $odb_file"
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set misses {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc miss {text} {
  lappend ::misses $text
  puts "check: MISS $text"
}

# Read the flow's floorplan settings
proc read_setting {script name} {
  set file [open $script]
  set text [read $file]
  close $file
  if {![regexp "\nset $name (\[0-9.\]+)" $text -> value]} {
    error "check: $script sets no $name"
  }
  return $value
}
foreach name {cell_area_plan utilization} {
  set $name [read_setting flow/floorplan.tcl $name]
}
foreach name {halo_side halo_edge} {
  set $name [read_setting flow/setup.tcl $name]
}
puts "check: halos $halo_side um on the short sides, $halo_edge um on the pin edge and back"
set target_utilization 0.52
set macro_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Collect the macros and their halos
set macros {}
set halo_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    set halo [list [expr {[$box xMin] - round($halo_side * $dbu)}] [expr {[$box yMin] - round($halo_edge * $dbu)}] \
      [expr {[$box xMax] + round($halo_side * $dbu)}] [expr {[$box yMax] + round($halo_edge * $dbu)}]]
    lassign $halo x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    set halo_area [expr {$halo_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    lappend macros [list $inst $halo]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $halo_area}]

# Check utilization
# The plan must give the target within one point. Placed cells come before the clock tree and
# repair, which add 15 to 20%, so the placed figure may lie up to 12 points below the target and
# at most 2 points above it.
set planned [expr {$cell_area_plan / $free_area}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set placed [expr {$cell_area / $free_area}]
puts [format "check: core %.0f um2, macros with halos %.0f um2, left for cells %.0f um2" $core_area $halo_area $free_area]
puts [format "check: planned utilization %.1f%% (%.0f um2), placed %.1f%% (%.0f um2), target %.0f%%" \
  [expr {100 * $planned}] $cell_area_plan [expr {100 * $placed}] $cell_area [expr {100 * $target_utilization}]]
if {abs($planned - $target_utilization) > 0.01} {
  miss [format "planned utilization %.1f%% is not within 1 point of %.0f%%" [expr {100 * $planned}] [expr {100 * $target_utilization}]]
}
if {$placed < $target_utilization - 0.12 || $placed > $target_utilization + 0.02} {
  miss [format "placed utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $placed}] \
    [expr {100 * ($target_utilization - 0.12)}] [expr {100 * ($target_utilization + 0.02)}]]
}

# Check the macro array
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts "check: [llength $macros] macros"
if {[llength $macros] != 9} {
  miss "found [llength $macros] of 9 macros"
}
foreach entry $macros {
  lassign $entry inst halo
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    miss "$name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    miss "$name is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name is not inside the core"
  }

  # Find the side its pins face
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  set facing [expr {$pin_y / $pins < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
  set top_row [expr {[$box yMax] == [$core yMax]}]
  set bottom_row [expr {[$box yMin] == [$core yMin]}]
  set row [expr {$top_row ? "north" : ($bottom_row ? "south" : "middle")}]
  set wanted [expr {$top_row ? "south" : "north"}]
  puts [format "check: %-60s %-6s row, %s, pins face %s" $name $row [$inst getOrient] $facing]
  if {$facing ne $wanted} {
    miss "$name in the $row row has its pins facing $facing, away from its band"
  }
}

# Check the keep-outs
# No row and no standard cell may reach into a halo, and macros in a row stand at least two
# short-side halos and 40 um of rows apart.
foreach entry $macros {
  lassign $entry inst halo
  lassign $halo hx0 hy0 hx1 hy1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $hx1 && [$box xMax] > $hx0 && [$box yMin] < $hy1 && [$box yMax] > $hy0} {
      miss "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
  foreach other $macros {
    lassign $other other_inst other_halo
    if {$other_inst eq $inst} {
      continue
    }
    set a [$inst getBBox]
    set b [$other_inst getBBox]
    if {[$a yMin] < [$b yMax] + round(2 * $halo_edge * $dbu) && [$b yMin] < [$a yMax] + round(2 * $halo_edge * $dbu)} {
      set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      if {$gap < round((2 * $halo_side + 40.0) * $dbu)} {
        miss [format "[$inst getName] and [$other_inst getName] are %.2f um apart" [um $gap]]
      }
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $macros {
    lassign [lindex $entry 1] hx0 hy0 hx1 hy1
    if {[$box xMin] < $hx1 && [$box xMax] > $hx0 && [$box yMin] < $hy1 && [$box yMax] > $hy0} {
      incr intruders
    }
  }
}
puts "check: $intruders standard cells inside macro halos"
if {$intruders > 0} {
  miss "$intruders standard cells stand inside macro halos"
}

# Check pad sides and order against the chip top
# West and east pads are listed there from north to south, north and south pads from west to east.
set file [open rtl/scarba_chip.sv]
set side ""
array set side_pads {west {} north {} east {} south {}}
while {[gets $file line] >= 0} {
  if {[regexp {//\s*(West|North|East|South) side pads} $line -> name]} {
    set side [string tolower $name]
  } elseif {$side ne "" && [regexp {^\s*(?:\(\*[^*]*\*\)\s*)?sg13g2_IOPad\w+\s+(u_pad_\w+)} $line -> pad]} {
    lappend side_pads($side) $pad
  } elseif {[regexp {^\s*scarba_core\s} $line]} {
    set side ""
  }
}
close $file
set die [$block getDieArea]

# Name the die edge nearest a pad's centre
# The pads next to a corner cell stand beyond the core's edge, so the core box cannot tell sides.
proc pad_side {x y} {
  set die [$::block getDieArea]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}
foreach side {west north east south} {
  set previous ""
  set wrong 0
  foreach pad $side_pads($side) {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
      miss "pad $pad is missing"
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [pad_side $x $y]
    if {$found ne $side} {
      miss "pad $pad stands on the $found side, not the $side side"
      incr wrong
    }
    set along [expr {$side in {west east} ? -$y : $x}]
    if {$previous ne "" && $along <= $previous} {
      miss "pad $pad is out of order on the $side side"
      incr wrong
    }
    set previous $along
  }
  puts "check: $side side, [llength $side_pads($side)] pads, $wrong misplaced"
}

# Check the pad ring against the pad rule
# Every signal keeps its specification side, the ring holds 66 pads with five pads of each supply,
# and the I/O supply pairs stand where the output bus's switching current returns: one pair round
# ob_clk, one pair in the two north slots at the north-east corner, two pairs in the four south
# slots at the south-east corner, and one pair among the five northern west slots beside the read
# channel's outputs.
array set ring {west {} north {} east {} south {}}
array set supply_count {sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
set pad_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  incr pad_count
  if {[info exists supply_count($master)]} {
    incr supply_count($master)
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found [pad_side $x $y]
  # Order each side from its north or east end
  set along [expr {$found in {west east} ? -$y : -$x}]
  lappend ring($found) [list $along [$inst getName] $master]
}
puts "check: $pad_count pads, [array get supply_count]"
if {$pad_count != 66} {
  miss "the ring holds $pad_count pads, not 66"
}
foreach master [array names supply_count] {
  if {$supply_count($master) != 5} {
    miss "the ring holds $supply_count($master) $master pads, not 5"
  }
}
set signal_sides {
  west {^u_pad_rd_} north {^u_pad_(spi_|irq|test_mode|scan_)} east {^u_pad_ob_} south {^u_pad_(core_clk|rst_n)$}
}
foreach side {west north east south} {
  set ring($side) [lsort -real -index 0 $ring($side)]
  if {[llength $ring($side)] > 19} {
    miss "the $side side holds [llength $ring($side)] pads, more than 19"
  }
  foreach entry $ring($side) {
    set name [lindex $entry 1]
    foreach {home pattern} $signal_sides {
      if {[regexp $pattern $name] && $home ne $side} {
        miss "pad $name stands on the $side side, not the $home side"
      }
    }
  }
}

proc supply_pairs {entries} {
  set vdd 0
  set vss 0
  foreach entry $entries {
    switch [lindex $entry 2] {
      sg13g2_IOPadIOVdd {incr vdd}
      sg13g2_IOPadIOVss {incr vss}
    }
  }
  return [expr {min($vdd, $vss)}]
}
set east_names [lmap entry $ring(east) {lindex $entry 1}]
set clock_index [lsearch $east_names u_pad_ob_clk]
set around [lrange $ring(east) [expr {$clock_index - 1}] [expr {$clock_index + 1}]]
if {$clock_index < 1 || [supply_pairs $around] != 1} {
  miss "ob_clk does not stand between an IOVDD and an IOVSS pad"
}
if {[supply_pairs [lrange $ring(north) 0 1]] != 1} {
  miss "the two north slots at the north-east corner are not an I/O supply pair"
}
if {[supply_pairs [lrange $ring(south) 0 3]] != 2} {
  miss "the four south slots at the south-east corner are not two I/O supply pairs"
}
set west_north [lrange $ring(west) 0 4]
if {[supply_pairs $west_north] != 1 || [lsearch -index 1 $west_north u_pad_rd_sector] < 0} {
  miss "no I/O supply pair stands beside the read channel's outputs"
}
puts "check: I/O supply pairs checked against the pad rule"

# Follow a net through buffers to the pins that it feeds
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Follow a net back through buffers to its source pin
proc source_through_buffers {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]} {
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        return [source_through_buffers [$in getNet]]
      }
    }
    return ""
  }
  return "[$inst getName]/[[$driver getMTerm] getName]"
}

# Check the scan chains
set first_stages {}
set list_file [file join [file dirname $odb_file] sync_first_stages.txt]
if {![file exists $list_file]} {
  error "check: $list_file is missing"
}
set file [open $list_file]
set first_stages [split [string trim [read $file]] "\n"]
close $file
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_through_buffers $enable] ne "u_pad_scan_en/p2c"} {
      miss "[$inst getName] has SCE not driven by scan_en"
    }
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  miss "$plain_flops flip-flops have no scan input"
}
array set on_chain {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set pad [$block findInst u_pad_scan_in_$chain]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$inst getName] eq "u_pad_scan_out_$chain" && $pin eq "c2p"} {
        miss "chain $chain reaches scan_out\[$chain\] without its test_mode gate"
        set ended 1
      } elseif {[string match sg13g2_and2_* [[$inst getMaster] getName]] && $pin eq "A"} {
        # The gate that holds scan_out low in functional mode: B must come from test_mode and X
        # must reach the pad
        set held [source_through_buffers [[$inst findITerm B] getNet]]
        if {$held ne "u_pad_test_mode/p2c"} {
          miss "chain $chain's scan_out gate [$inst getName] is held by '$held', not by test_mode"
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
          continue
        }
        foreach gated [loads_through_buffers $output] {
          if {[[$gated getInst] getName] eq "u_pad_scan_out_$chain" && [[$gated getMTerm] getName] eq "c2p"} {
            set ended 1
          }
        }
      } elseif {$pin eq "SCD"} {
        if {$next ne ""} {
          miss "chain $chain forks at [[lindex $next 0] getName]"
        }
        set next $inst
      }
    }
    if {$next eq "" || $ended} {
      break
    }
    set name [$next getName]
    if {[info exists on_chain($name)]} {
      miss "$name is on a chain twice"
      break
    }
    set on_chain($name) $chain
    set last [string map {\\ {}} $name]
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last in $first_stages} {
    miss "chain $chain ends on the synchronizer first stage $last"
  }
  puts "check: chain $chain, $length flops, ends on $last"
  lappend lengths $length
}
set chained [array size on_chain]
puts "check: $chained of $scan_flops scan flops on chains, lengths $lengths"
if {$chained != $scan_flops} {
  miss "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss "chain lengths $lengths differ by more than one flop"
}

# Check routing layers
# Signals may use Metal1 to Metal5. The flow's routing settings and any global route in the
# database are held to that.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach script {flow/place.tcl flow/groute.tcl} {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {-> low high} [regexp -all -inline {set_routing_layers -signal (\w+)-(\w+)} $text] {
    puts "check: $script routes signals on $low to $high"
    if {$low ni $allowed || $high ni $allowed} {
      miss "$script routes signals on $low to $high"
    }
  }
}
set guides 0
set high_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getName] ni $allowed} {
      incr high_guides
    }
  }
}
puts "check: $guides route guides, $high_guides above Metal5"
if {$high_guides > 0} {
  miss "$high_guides signal route guides lie above Metal5"
}

# Report the verdict
if {[llength $misses] > 0} {
  puts "check: FAIL, [llength $misses] misses"
  exit 1
}
puts "check: PASS"
