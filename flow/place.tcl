# Placement of scarba_chip
source flow/setup.tcl
source flow/checks.tcl
source flow/repair.tcl

read_db $build/pdn.odb
read_constraints

# Find the middle macro row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_bottom [$core yMax]
set middle_top [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
    set middle_bottom [expr {min($middle_bottom, [$box yMin])}]
    set middle_top [expr {max($middle_top, [$box yMax])}]
  }
}

# Place globally
# The target density spreads cells at about the planned utilization, so that spare cells, decap,
# the clock tree and repair buffers find room later. Placement is not timing driven: its
# rebuffering stops OpenSTA on an assertion (RequiredCmp::requiredsSave) on this design, with one
# thread or eight.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -density 0.62 -pad_left 1 -pad_right 1

# Move each unit to its band and spread again
# Left alone, the placer mixes the decoder and the read path across the middle macro row, and about
# 750 nets then cross that row, more than its channels hold. Every cell carries its unit in its
# name, so a decoder cell found below the row, or a read-side cell above it, is mirrored across the
# row into its own band, and global placement restarts from there to spread the bands again.
# Incremental placement would skip that step, because every cell is already placed. The receive writer
# joins the decoder side, because its 34-bit word from rd_fifo crosses the row on fewer wires than
# its buses to the buffer control. Shared units stay where the placer put them.
set bands {
  north {^u_core\.u_(syndrome|bm_solver|chien_forney|corrector|spi_regs)\. ^u_core\.u_buffer_ctl\.u_receive_writer\.
    ^u_core\.u_buffer_ctl\.g_buffer\[\d\]\.g_bank\[[01]\]}
  south {^u_core\.u_(read_path|rd_fifo|ob_streamer)\. ^u_core\.u_buffer_ctl\.g_buffer\[\d\]\.g_bank\[2\]}
}
set halo [expr {round($halo_edge * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set band ""
  dict for {candidate patterns} $bands {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set band $candidate
      }
    }
  }
  lassign [$inst getLocation] x y
  if {$band eq "north" && $y < $middle_bottom} {
    set y [expr {min($middle_top + $halo + ($middle_bottom - $y), [$core yMax] - 2 * $halo)}]
  } elseif {$band eq "south" && $y > $middle_top} {
    set y [expr {max($middle_bottom - $halo - ($y - $middle_top), [$core yMin] + 2 * $halo)}]
  } else {
    continue
  }
  $inst setLocation $x $y
  incr moved
}
puts "place: moved $moved cells into their bands"
global_placement -skip_initial_place -density 0.62 -pad_left 1 -pad_right 1

# Count the nets that cross the middle macro row
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set above 0
  set below 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$y > $middle_top} {
      set above 1
    } elseif {$y < $middle_bottom} {
      set below 1
    }
  }
  incr crossing [expr {$above && $below}]
}
puts "place: $crossing nets cross the middle macro row"

# Place the port registers beside their pads
# The read channel's input and output registers and the bus registers stand at their pads, and the
# bus clock gate beside the ob_clk pad, so that the forwarded clock and the data leave matched
# flops over matched wires. A spot inside a macro halo moves along the core edge out of it.
proc place_beside_pad {inst pad offset} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set box [$pad getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 + $offset}]
  set width [[$inst getMaster] getWidth]
  if {[$box xMin] > [$core xMax]} {
    set x [expr {[$core xMax] - $width - round(2.0 * $dbu)}]
  } else {
    set x [expr {[$core xMin] + round(2.0 * $dbu)}]
  }
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set keep [$macro getBBox]
    set low [expr {[$keep yMin] - round(($::halo_edge + 4.0) * $dbu)}]
    set high [expr {[$keep yMax] + round(($::halo_edge + 4.0) * $dbu)}]
    if {$x + $width > [$keep xMin] - round($::halo_side * $dbu) && $x < [$keep xMax] + round($::halo_side * $dbu) \
        && $y > $low && $y < $high} {
      set y [expr {$y - $low < $high - $y ? $low : $high}]
    }
  }
  $inst setLocation $x [expr {max([$core yMin], min($y, [$core yMax] - round(4.0 * $dbu)))}]
}

set port_pads {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_(rd_data_\d|rd_lock|rd_defect|rd_gate|rd_acq|rd_sector|ob_data_\d+|ob_clk)$} [$inst getName]]} {
    lappend port_pads [$inst getName]
  }
}
set bus_flops {}
set bus_pads {}
set port_flops 0
foreach pad_name $port_pads {
  set pad [$block findInst $pad_name]
  set offset 0
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    # Look through one inverter or buffer, as on a register that resets to one
    set loads [$net getITerms]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$pin eq "p2c" && [regexp {^sg13g2_(inv|buf)_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend loads {*}[[$output getNet] getITerms]
          }
        }
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $pin_name ni {D Q}} {
        continue
      }
      place_beside_pad $inst $pad $offset
      set offset [expr {$offset + round(4.0 * $dbu)}]
      incr port_flops
      if {[string match u_pad_ob_* $pad_name]} {
        lappend bus_flops [$inst getName]
        lappend bus_pads $pad_name
      }
      if {$pad_name eq "u_pad_ob_clk"} {
        set toggle_flop [$inst getName]
      }
    }
  }
}
place_beside_pad [$block findInst u_core.u_ob_streamer.u_bus_clock_gate.u_cell] [$block findInst u_pad_ob_clk] \
  [expr {round(-4.0 * $dbu)}]
puts "place: $port_flops port registers beside their pads, [llength $bus_flops] on the bus"
if {[llength $bus_flops] != 17} {
  error "place: found [llength $bus_flops] of 17 bus registers"
}

# Place the read-data registers at their macro pins
# The specification puts each macro's read-data register at its pin edge. The placer left some up
# to 370 um from their pins, which overloads the macro outputs (64 fF at slow) and takes a buffer
# on the wire, so each register moves to just outside the halo facing its pin, and the legalizer
# spreads them along the edge. The port registers that drive the macro inputs stay where the placer
# put them, between the macro and the units that use it: forced to the pin edge they added up to
# 1.6 ns to the paths from the far band.
set macro_flops 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set edge_y [expr {[$box yMin] - round(($halo_edge + 4.0) * $dbu)}]
  } else {
    set edge_y [expr {[$box yMax] + round(($halo_edge + 0.5) * $dbu)}]
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$other getMTerm] getName] ne "D"} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {round($pin_x - $width / 2)}] $edge_y
      incr macro_flops
    }
  }
}
puts "place: $macro_flops read-data registers at their macro pins"
if {$macro_flops != 9 * 32} {
  error "place: found $macro_flops of [expr {9 * 32}] read-data registers"
}

# Stitch the scan chains
source flow/scan_stitch.tcl

# Give every tied pin a tie cell of its own beside it
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Time the bus clocks through their registers
# With ideal edges at ob_clk the bus would show a miss of about 5 ns that the layout does not have,
# and repair would chase it.
set_propagated_clock [get_clocks {ob_clk_div ob_clk}]

# Drive each bus pad alike
# The forwarded clock and the data must see the same cells from the gate to the pads, and 5% OCV
# on the pad's delay into the board load leaves only about 0.1 ns of the window, so every pad
# gets its own sg13g2_buf_8 beside it for a sharp edge. Every other load of a bus flop (the toggle,
# enable feedback and scan) moves behind a sg13g2_buf_1, so each flop sees the same two loads. The
# nets from flop to pad are kept from repair, and the flops and pad buffers are given one master
# again after it.
set db [ord::get_db]
set bus_pad_buffers {}
foreach name $bus_flops pad_name $bus_pads {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set launch [[$flop findITerm Q] getNet]
  set pad_pin [[$block findInst $pad_name] findITerm c2p]
  set side_loads {}
  foreach iterm [$launch getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $pad_pin} {
      lappend side_loads $iterm
    }
  }

  set pad_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${pad_name}_buffer]
  set pad_net [odb::dbNet_create $block ${pad_name}_drive]
  $pad_pin disconnect
  [$pad_buffer findITerm A] connect $launch
  [$pad_buffer findITerm X] connect $pad_net
  $pad_pin connect $pad_net
  $pad_buffer setLocation $x $y
  $pad_buffer setPlacementStatus PLACED
  lappend bus_pad_buffers [$pad_buffer getName]

  set side_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${pad_name}_side_buffer]
  set side_net [odb::dbNet_create $block ${pad_name}_side]
  [$side_buffer findITerm A] connect $launch
  [$side_buffer findITerm X] connect $side_net
  foreach iterm $side_loads {
    $iterm disconnect
    $iterm connect $side_net
  }
  $side_buffer setLocation $x $y
  $side_buffer setPlacementStatus PLACED

  $launch setDoNotTouch 1
  $pad_net setDoNotTouch 1
}

# Delay the forwarded clock by one sg13g2_buf_4
# With matched paths the window at the pads is lopsided at the slow corner: setup against ob_clk
# read 0.00 ns and hold 0.19 ns after the clock tree, because 5% OCV on the pads' 4.3 ns falls on
# the setup side. An extra stage after the toggle register moves ob_clk later and splits the
# window. Release 1.0 used an sg13g2_buf_2. With the balanced bus clock tree of flow/cts.tcl the
# window at slow on the global route read 0.059 ns setup and 0.092 ns hold with it, and 0.085 and
# 0.064 ns with an sg13g2_buf_4, whose larger input slows the toggle register's edge (the same
# database with the cell swapped). From global route to the routed and extracted database the
# release 1.1 candidate gained 0.020 ns on the setup side and 0.003 ns on the hold side, so the
# sg13g2_buf_4 is chosen to bring setup to the 0.1 ns margin and hold to its 0.065 ns allowance.
set clock_buffer [$block findInst u_pad_ob_clk_buffer]
set clock_launch [[$clock_buffer findITerm A] getNet]
set clock_delay [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] u_pad_ob_clk_delay]
set clock_delayed [odb::dbNet_create $block u_pad_ob_clk_delayed]
$clock_launch setDoNotTouch 0
[$clock_buffer findITerm A] disconnect
[$clock_delay findITerm A] connect $clock_launch
[$clock_delay findITerm X] connect $clock_delayed
[$clock_buffer findITerm A] connect $clock_delayed
$clock_delay setLocation {*}[$clock_buffer getLocation]
$clock_delay setPlacementStatus PLACED
$clock_launch setDoNotTouch 1
$clock_delayed setDoNotTouch 1
global_connect
$clock_delay setDoNotTouch 1
puts "place: [llength $bus_pad_buffers] bus pads driven by sg13g2_buf_8"

# Buffer the core and read resets as balanced trees
source flow/reset_tree.tcl
build_reset_tree u_core.core_rst_n
build_reset_tree u_core.read_rst_n

# Repair slew, capacitance and fanout
# repair_design leaves a net under case analysis alone, so scan_en is freed while it runs and its
# scan enable pins get a buffer tree. Buffers stop at sg13g2_buf_8.
set_dont_use [get_lib_cells sg13g2_buf_16]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set port_nets [limit_core_transition]
repair_design
release_core_transition $port_nets
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Repair setup at the slow corner
# The margin covers the longer wires of global routing, on which setup read up to 1.1 ns worse
# than on the placement estimate.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -skip_last_gasp -verbose

# Remove rebuffer chains on side paths
# repair_timing can string long chains of rebuffer cells on a path that it then gives up on, and
# the chain only adds delay to the critical path beside it.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set length 0
  set current $inst
  set members {}
  while {$current ne "" && [string match rebuffer* [$current getName]]} {
    lappend members [$current getName]
    incr length
    set next ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
        if {[llength $loads] == 1} {
          set next [lindex $loads 0]
        }
      }
    }
    set current $next
  }
  if {$length >= 4} {
    lappend chained {*}$members
  }
}
set chained [lsort -unique $chained]
puts "place: [llength $chained] rebuffer cells in chains of four or more"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3 -skip_last_gasp
}

# Recover area and power off the critical paths
# repair_timing -recover_power sizes cells down on paths whose slack at this estimate is over the
# margin. Paths lose up to 0.4 ns from here to global route (core_clk +0.432 to +0.042 ns in the
# release 1.2 run), so the margin is 0.5 ns; at 0.3 ns a trial read -0.073 ns at global route. The
# bus registers' data and reset cones are kept from it: sized down, the reset fan-out of the bus
# registers read -0.444 ns of recovery slack at global route (three hold cells, then sg13g2_buf_1
# and buf_2 on a 0.4 pF net), where it keeps +1.9 ns otherwise. So are the clock gates' enable
# cones: a gate's clock arrives about 1 ns before its registers' once the tree is built, which the
# ideal clocks here do not show, and with a 0.5 ns margin a bank's data gate enable read -0.198 ns
# at global route behind a sized-down sg13g2_nand2_1. With those cones kept, a trial took 6,835 um2
# off here and 6,150 um2 at global route, where one data gate enable still read -0.205 ns on two
# 0.19 pF nets that the recovery did not size. The recovery does not hold the core
# data nets' transition limit, so repair_design runs again under it, and setup is repaired again to
# placement's margin.
estimate_parasitics -placement
set before_area [rsz::design_area]
set kept_cells {}
set bus_pins [get_pins {u_core.u_ob_streamer.ob_data*/D u_core.u_ob_streamer.ob_clk*/D
  u_core.u_ob_streamer.ob_data*/RESET_B u_core.u_ob_streamer.ob_clk*/RESET_B}]
if {[llength $bus_pins] != 34} {
  error "place: found [llength $bus_pins] of 34 bus register data and reset pins"
}
set gate_pins [get_pins -hierarchical -filter "full_name =~ *u_cell/GATE"]
foreach cell [get_fanin -to [concat $bus_pins $gate_pins] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    error "place: [get_full_name $cell] is not in the database"
  }
  if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
puts "place: [llength $kept_cells] cells on the bus registers' data and reset paths and the clock gate enables kept from recovery, [llength $gate_pins] gates"
repair_timing -recover_power 100 -setup_margin 0.5
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set port_nets [limit_core_transition]
repair_design
release_core_transition $port_nets
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
puts "place: recovery changed cell area by [format %.0f [expr {([rsz::design_area] - $before_area) * 1e12}]] um2"

# Give the bus flops the master of the ob_clk toggle flop, and the pad buffers sg13g2_buf_8
set toggle_master [[[$block findInst $toggle_flop] getMaster] getName]
set swapped 0
foreach name $bus_flops {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $toggle_master} {
    $inst swapMaster [[ord::get_db] findMaster $toggle_master]
    incr swapped
  }
}
foreach name $bus_pad_buffers {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr swapped
  }
}
puts "place: $swapped bus flops and pad buffers set back to one master"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies of the new cells
global_connect
check_supply_pins place
check_macros place $halo_side $halo_edge

# Report timing on the placed wires
estimate_parasitics -placement
set stage place
source flow/report.tcl

write_db $build/place.odb
