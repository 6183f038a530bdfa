# Clock trees of scarba_chip
set corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
source flow/repair.tcl

read_db $build/place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]

# Place spare-cell groups
# One group stands on each point of a 125 um grid over the core, so that no row site is more than
# 150 um from a group, with 25 um left for the legalizer's moves out of macros and their halos.
# Every input of a group is tied low by the group's own tie cell. The flop's clock is tied too, so
# the tree builder leaves it alone, and the flops stay free of dont-touch (ODB-0370). Dont-touch is
# set only after the supplies are connected, because global_connect skips dont-touch cells.
set spare_masters {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_2
  sg13g2_xor2_1 sg13g2_dfrbp_1}
set pitch [expr {round(125.0 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set groups 0
set kept {}
set kept_nets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    set prefix spare_${column}_${row}
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L_LO] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend kept $tie
    foreach master_name $spare_masters {
      set master [$db findMaster $master_name]
      set kind [lindex [split $master_name _] 1]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        lappend kept $inst
      }
    }
    lappend kept_nets $tie_net
    incr groups
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
detailed_placement
puts "cts: $groups spare-cell groups of [llength $spare_masters] cells"

# Build the clock trees
# Liberty's fanout limit of 8 binds the tree too, so leaves hold at most 8 sinks, within 60 um so
# that the clock slew at typical stays under 150 ps (one leaf of a wider cluster gave 168 ps). Buffers stand
# 250 um apart on the long runs to the macro rows and the pads, because at 100 um the trunk alone
# took 14 buffer stages. Level balancing gives the gated branches as many stages as the free ones.
# The tree builder puts clock gates with the SRAMs on its macro tree, whose leaves then reached up to
# 833 um and took 0.7 ns, so macro clusters are kept to 120 um.
set_dont_use [get_lib_cells sg13g2_buf_16]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -balance_levels \
  -macro_clustering_size 4 -macro_clustering_max_diameter 120 \
  -distance_between_buffers 250 -repair_clock_nets

# Rebuild the bus clock tree as a balanced tree along the bus column
# The 17 bus registers stand in one column beside their pads on the east edge. The tree builder gave
# them four leaves of up to 300 um, and the ob_clk toggle register, in the middle of the column, sat
# at the far end of one: at slow on the global route of the release 1.1 candidate its clock came
# 0.073 ns after the earliest data register's, over the 0.065 ns that the specification's bus
# switching budget allows, and the window's hold side read 0.056 ns against its 0.065 ns allowance.
# A tree of midpoints over the registers' own centres was tried and spread 0.088 ns at placement,
# because a register's clock delay follows the length of wire from the gate, and the registers
# crowd at the column's ends, where macro halos push them. The tree is therefore an H-tree in one
# dimension: the column from the lowest to the highest register is halved three times into eight
# equal regions, each buffer stands at the centre of its region and drives the centres of its two
# halves, and each of the eight leaf buffers drives the registers in its region. Every register
# then sees four buffers and nearly the same wire down to its leaf. A region with no register keeps
# its leaf buffer as a dummy load, so that both branches of a buffer carry the same load. Every
# buffer is an sg13g2_buf_8: with sg13g2_buf_4 leaves a leaf of four registers gave them a clock
# slew of 73 ps and 0.02 ns more clock-to-output than a leaf of two. The tree stands 20 um inside
# the column of registers and pad buffers.
# A centre inside a macro's keep-out (the macro and its halo, as for the port registers) cannot
# hold a cell: the legalizer moved two such buffers by 67 and 47 um in a trial, and the spread at
# global route came back to 0.097 ns. So a leaf whose centre is kept out is left out and its
# registers join the nearest leaf that is not, and an upper buffer whose centre is kept out
# stands at the nearer edge of the keep-out. The paths then differ by under 70 um of wire.
proc bus_keep_out {y} {
  global block dbu bus_tree_x halo_side halo_edge
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set low [expr {[$box yMin] - round(($halo_edge + 4.0) * $dbu)}]
    set high [expr {[$box yMax] + round(($halo_edge + 4.0) * $dbu)}]
    if {$bus_tree_x + round(10.0 * $dbu) > [$box xMin] - round($halo_side * $dbu) \
        && $bus_tree_x < [$box xMax] + round($halo_side * $dbu) && $y > $low && $y < $high} {
      return [list $low $high]
    }
  }
  return {}
}
proc bus_tree_node {level leaf low high} {
  global block db bus_tree_buffers bus_tree_x bus_leaf_loads
  set centre [expr {round(($low + $high) / 2.0)}]
  set keep_out [bus_keep_out $centre]
  if {$level == 3} {
    if {[llength $keep_out] > 0} {
      return {}
    }
    set children $bus_leaf_loads($leaf)
  } else {
    set children {}
    set half [expr {1 << (2 - $level)}]
    foreach child [list [bus_tree_node [expr {$level + 1}] $leaf $low $centre] \
        [bus_tree_node [expr {$level + 1}] [expr {$leaf + $half}] $centre $high]] {
      if {[llength $child] > 0} {
        lappend children $child
      }
    }
    if {[llength $children] == 0} {
      error "cts: no bus clock leaf below level $level at [expr {$centre / 1000.0}] um"
    }
    if {[llength $keep_out] > 0} {
      lassign $keep_out edge_low edge_high
      set centre [expr {$centre - $edge_low < $edge_high - $centre ? $edge_low : $edge_high}]
    }
  }
  set index [llength $bus_tree_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clkbuf_bus_${level}_$index]
  if {[llength $children] > 0} {
    set net [odb::dbNet_create $block clknet_bus_${level}_$index.u_core.u_ob_streamer.bus_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach child $children {
      [lindex $child 0] connect $net
    }
  }
  $buffer setLocation $bus_tree_x $centre
  $buffer setPlacementStatus PLACED
  lappend bus_tree_buffers $buffer
  return [list [$buffer findITerm A] $bus_tree_x $centre]
}
set bus_gate [$block findInst u_core.u_ob_streamer.u_bus_clock_gate.u_cell]
set bus_root_net [[$bus_gate findITerm GCLK] getNet]
set bus_loads {}
set old_buffers {}
set pending [list $bus_root_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      # A dummy load that the tree builder added has no output net
      lappend old_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend bus_loads [list $iterm $x $y]
    } else {
      error "cts: unexpected load [$inst getName] on the bus clock tree"
    }
  }
}
if {[llength $bus_loads] != 17} {
  error "cts: found [llength $bus_loads] of 17 bus registers on the bus clock tree"
}
foreach load $bus_loads {
  [lindex $load 0] disconnect
}
foreach inst $old_buffers {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
set bus_tree_buffers {}
set bus_heights [lmap load $bus_loads {lindex $load 2}]
set bus_tree_x [expr {[tcl::mathfunc::min {*}[lmap load $bus_loads {lindex $load 1}]] - round(20.0 * $dbu)}]
set bus_low [tcl::mathfunc::min {*}$bus_heights]
set bus_high [tcl::mathfunc::max {*}$bus_heights]
# The eight leaf regions, and the registers of each, or of the nearest leaf outside the keep-outs
set leaf_centres {}
for {set leaf 0} {$leaf < 8} {incr leaf} {
  set bus_leaf_loads($leaf) {}
  set centre [expr {round($bus_low + ($bus_high - $bus_low) * ($leaf + 0.5) / 8.0)}]
  if {[llength [bus_keep_out $centre]] == 0} {
    lappend leaf_centres [list $leaf $centre]
  }
}
foreach load $bus_loads {
  set y [lindex $load 2]
  set own [expr {min(7, int(8.0 * ($y - $bus_low) / ($bus_high - $bus_low)))}]
  set best ""
  foreach entry $leaf_centres {
    lassign $entry leaf centre
    if {$leaf == $own} {
      set best $leaf
      break
    }
    if {$best eq "" || abs($centre - $y) < $best_distance} {
      set best $leaf
      set best_distance [expr {abs($centre - $y)}]
    }
  }
  lappend bus_leaf_loads($best) $load
}
set bus_top [bus_tree_node 0 0 $bus_low $bus_high]
[lindex $bus_top 0] connect $bus_root_net
global_connect
puts "cts: bus clock tree rebuilt, [llength $old_buffers] buffers replaced by [llength $bus_tree_buffers]"

# Split the clock nets that drive more than 8 buffers
# The tree builder leaves the first buffer of some gated trees with 16 or 32 loads, over
# Liberty's fanout limit of 8. Each group of up to 8 loads, taken in order across the die, gets
# its own sg13g2_buf_8 at the group's centre.
set db [ord::get_db]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clkbuf_split_$split]
    set branch [odb::dbNet_create $block clknet_split_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "cts: $split buffers split the clock nets of more than 8 loads"

# Give far registers on trunk nets a buffer of their own
# The tree builder leaves some registers on nets that also drive tree buffers, up to 330 um from the
# driver, and one of them read 180 ps of clock slew at typical against sign-off's 150 ps. A register
# on such a net, more than 100 um from its driver, gets an sg13g2_buf_4 beside it. The bus clock
# tree is left as built, because the window at the bus pads rests on matched arrivals there, and so
# are the macros, whose clock-to-output sets the read-data paths.
set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *bus_clk* [$net getName]]} {
    continue
  }
  set driver ""
  set tree_buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      incr tree_buffers
    } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]] && ![$master isBlock]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || $tree_buffers == 0} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > round(100.0 * $dbu)} {
      lappend far [list $iterm $net $x $y]
    }
  }
}
# Move a far register to a leaf of its own branch where one stands near it
# A buffer of its own puts the register one stage later than the leaves around it, which was the
# latest arrival of its branch, so a leaf of the same gate or free tree with room for a load and a
# driver within 80 um of the register takes it instead. Where none does, the buffer stands halfway
# between the driver and the register, which halves the trunk wire that it adds.
proc balance_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc clock_branch_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *bus_clk* [$net getName]]} {
    continue
  }
  set driver ""
  set loads 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^sg13g2_(buf|inv)_|lgcp} [[[$iterm getInst] getMaster] getName]]
        || [[[$iterm getInst] getMaster] isBlock]} {
      set buffered 1
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $buffered || $loads >= 8 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  dict set leaves [$net getName] [list $net $x $y $loads [clock_branch_of $net]]
}
set sink_buffers 0
set moved 0
foreach entry $far {
  lassign $entry iterm net x y
  set branch_name [clock_branch_of $net]
  set best ""
  set best_distance [expr {round(80.0 * $dbu)}]
  dict for {name leaf} $leaves {
    lassign $leaf leaf_net leaf_x leaf_y loads leaf_branch
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_branch eq $branch_name && $loads < 8 && $distance <= $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    lassign [dict get $leaves $best] leaf_net leaf_x leaf_y loads leaf_branch
    $iterm disconnect
    $iterm connect $leaf_net
    dict set leaves $best [list $leaf_net $leaf_x $leaf_y [expr {$loads + 1}] $leaf_branch]
    incr moved
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] clkbuf_sink_$sink_buffers]
  set branch [odb::dbNet_create $block clknet_sink_$sink_buffers]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $iterm disconnect
  $iterm connect $branch
  set driver [balance_driver_of $net]
  lassign [$driver getLocation] driver_x driver_y
  $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
  $buffer setPlacementStatus PLACED
  incr sink_buffers
}
global_connect
puts "cts: $moved far registers on trunk nets moved to a leaf of their branch"
puts "cts: $sink_buffers far registers on trunk nets given a buffer of their own"
detailed_placement

# Read the constraints again with the tree built
# The port budgets and the bus clocks then follow the real clock arrivals.
set ::clock_tree_built 1
read_constraints

# Balance gated and free branches
source flow/clock_balance.tcl
set balance_buffers [balance_clocks {core_clk rd_clk spi_clk} 0.15 4 0.1]
puts "cts: $balance_buffers buffers balance the branches"
balance_report {core_clk rd_clk spi_clk} $build/reports/cts_branches.txt
report_clock_latency -include_internal_latency > $build/reports/cts_latency.txt
report_clock_skew > $build/reports/cts_skew.txt

# Repair setup at slow and hold at fast
# scan_en is freed for the hold repair, so that scan shift paths between the registers of one domain
# get their hold buffers too. The 0.05 ns hold margin covers the fast corner's minimum wire RC,
# which the placement estimate does not model.
hide_bus_outputs
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
repair_hold 0.05 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies of the new cells
global_connect
check_supply_pins cts
check_macros cts $halo_side $halo_edge

# Report timing on the placed wires
estimate_parasitics -placement
set stage cts
source flow/report.tcl

write_db $build/cts.odb
