# Last repairs on the ECO's routed and extracted database
# The ECO repairs setup on the extraction of the detailed route, then routes again the nets that it
# changed and puts antenna diodes on them, and both move the slack that it judged. In the release
# 1.2 candidate the ECO's antenna round put a diode on the 0.2 pF enable net of bank 1/2's data
# gate (g_buffer[1].g_bank[2].access), whose wire grew by 17 fF, and the path into that gate fell
# from +0.106 ns before the ECO to +0.008 ns at sign-off, short of the 0.1 ns setup margin. This
# stage reads the ECO's own extraction at slow and, where the functional setup slack is under
# 0.13 ns (the margin and 0.03 ns for the routing here), repairs setup to 0.15 ns on the extracted
# wires, with new and changed nets estimated from their placement, and routes again only the nets
# whose pins changed. On that candidate's final database one sizing and one pin swap took the path
# to +0.177 ns on that estimate. The stage also buffers core data nets that the ECO's routing left
# near the transition limit, and balances the output bus's clock branches.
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

# Note each cell's place and master and each net's pins, to find what changes below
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
}

# Balance the bus clock branches at slow
# The session holds the slow corner alone, so the bus clocks keep their own latency here. The
# bounce allowance of the window's hold side is 0.065 ns (scripts/check_bus_window.tcl). In release
# 1.1.3's first run the branch of ob_data[15:8] reached its registers 0.024 ns before the ob_clk
# register's, which also feeds ob_data[7:0], and the hold side read 0.060 ns at ob_data[13]. When a
# branch without the ob_clk register runs ahead of it by more than 0.01 ns while that branch's hold
# side is under 0.075 ns, the ob_clk register's branch gets its first buffer one drive stronger,
# sg13g2_buf_8 to sg13g2_buf_16. On that run's database this took the hold side to 0.096 ns and the
# spread of the bus clock from 0.039 to 0.017 ns. Slowing the early branch instead, to
# sg13g2_buf_4, added 0.08 ns to it, and giving both branches sg13g2_buf_16 left 0.064 ns.
set bus_allowance 0.065
proc bus_port_slack {} {
  set slack [dict create]
  foreach {delay side} {max setup min hold} {
    foreach path [find_timing_paths -to [get_ports {ob_data[*]}] -path_delay $delay -group_path_count 100 \
        -endpoint_path_count 1] {
      dict set slack [get_full_name [get_property $path endpoint]] $side [get_property $path slack]
      dict set slack [get_full_name [get_property $path endpoint]] register \
        [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
  }
  return $slack
}
set bus_slack [bus_port_slack]
set bus_hold [tcl::mathfunc::min {*}[lmap {port entry} $bus_slack {dict get $entry hold}]]

# The database escapes the brackets of a register's name, which the timer's names drop.
proc clock_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}
set ob_clk_register [$block findInst {u_core.u_ob_streamer.ob_clk$_DFF_PN0_}]
set ob_clk_arrival [clock_arrival $ob_clk_register]
set bus_root [[[$block findInst u_core.u_ob_streamer.u_bus_clock_gate.u_cell] findITerm GCLK] getNet]
set bus_branches {}
foreach top [$bus_root getITerms] {
  if {[$top isInputSignal]} {
    foreach branch [[[[$top getInst] findITerm X] getNet] getITerms] {
      if {[$branch isInputSignal]} {
        lappend bus_branches [$branch getInst]
      }
    }
  }
}
set branch_timing {}
foreach buffer $bus_branches {
  set registers {}
  set pending [list $buffer]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$load getMTerm] getName] eq "CLK"} {
        lappend registers [$load getInst]
      } else {
        lappend pending [$load getInst]
      }
    }
  }
  set names [lmap register $registers {string map {\\ {}} [$register getName]}]
  set holds [lmap {port entry} $bus_slack {expr {[dict get $entry register] in $names ? [dict get $entry hold] : [continue]}}]
  if {[llength $holds] == 0} {
    continue
  }
  set hold [tcl::mathfunc::min {*}$holds]
  set latest [tcl::mathfunc::max {*}[lmap register $registers {clock_arrival $register}]]
  set has_ob_clk [expr {$ob_clk_register in $registers}]
  puts [format "trim: bus branch %s, %d registers, latest clock %.3f ns against ob_clk's %.3f ns, hold %.3f ns" \
    [$buffer getName] [llength $registers] $latest $ob_clk_arrival $hold]
  lappend branch_timing [list $buffer $has_ob_clk $latest $hold $names]
}
set bus_changed 0
foreach entry $branch_timing {
  lassign $entry buffer has_ob_clk latest hold
  if {$has_ob_clk || $latest >= $ob_clk_arrival - 0.01 || $hold >= $bus_allowance + 0.01} {
    continue
  }
  foreach other $branch_timing {
    lassign $other late_buffer late_has_ob_clk
    if {$late_has_ob_clk && [[$late_buffer getMaster] getName] eq "sg13g2_buf_8"} {
      puts "trim: bus branch [$late_buffer getName] to sg13g2_buf_16"
      $late_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      incr bus_changed
    }
  }
}

# Speed the registers of bus bits that the balance leaves short of setup
# The balance above moves an early branch's bits later by about its lead on the ob_clk register,
# and on the run above by 0.012 ns more. A bit there whose setup side, less that lead, is under
# 0.12 ns (the 0.1 ns margin, 0.01 ns for the routing and 0.01 ns for that overshoot), while its
# hold side with the lead keeps 0.1 ns, gets an sg13g2_sdfrbpq_2 register, as in the ECO. The
# register stays locked at its pad and the cells that the wider master covers move aside. The
# timer's estimate after the branch change kept the branch's old wires and read a third of what
# the routing then gave, so the lead stands for it. There ob_data[11], with 0.135 ns of setup,
# would otherwise have kept 0.099 ns. A lighter pad buffer was tried for it and cost 0.028 ns on
# its rising edge, because the pad's delay follows its input slew.
set pinned {}
set moved_aside {}
foreach entry $branch_timing {
  lassign $entry buffer has_ob_clk latest hold names
  if {$bus_changed == 0 || $has_ob_clk} {
    continue
  }
  set lead [expr {$ob_clk_arrival - $latest}]
  dict for {port slack} $bus_slack {
    if {[dict get $slack register] ni $names || [dict get $slack setup] - $lead >= 0.12 ||
        [dict get $slack hold] + $lead < 0.1} {
      continue
    }
    set register [$block findInst [string map {[ \\[ ] \\]} [dict get $slack register]]]
    if {$register eq "NULL" || [[$register getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      continue
    }
    $register swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    set box [$register getBBox]
    set covered {}
    set blocked 0
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {$inst eq $register || [$other xMin] >= [$box xMax] || [$other xMax] <= [$box xMin] ||
          [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
        continue
      }
      if {[[$inst getMaster] isEndCap] || [string match u_core.u_ob_streamer.* [$inst getName]]} {
        set blocked 1
      }
      lappend covered $inst
    }
    if {$blocked || [$box xMax] > [[$block getCoreArea] xMax]} {
      $register swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
      puts [format "trim: %s setup %.3f ns, lead %.3f ns, no room for sg13g2_sdfrbpq_2" $port \
        [dict get $slack setup] $lead]
      continue
    }
    puts [format "trim: %s setup %.3f ns, lead %.3f ns, register to sg13g2_sdfrbpq_2, %d cells moved aside" \
      $port [dict get $slack setup] $lead [llength $covered]]
    lappend pinned $register
    lappend moved_aside {*}$covered
    incr bus_changed
  }
}

# Speed the latest registers of core_clk and rd_clk
# The tree stage balances the clocks on the placement estimate, which does not see a clock net
# routed round a macro. In release 1.1.3 a syndrome bank net of 0.24 pF, whose driver stood north
# of the middle macro row and its leaves south of it, put 31 registers 0.23 ns later against the
# rest of core_clk on the extracted wires than on that estimate, and a 0.25 ns transition on a
# read-path net put two sync_detect registers behind a far-register buffer 0.20 ns later; they set
# core_clk's register skew at 0.434 ns and rd_clk's at 0.349 ns. So every register that arrives
# later than its clock's earliest register plus the skew target (0.30 ns on core_clk, 0.20 ns on
# rd_clk) is followed up its clock path to the first gate, mux or pad, and each buffer there whose
# net reads over 0.15 ns of transition at slow on these extracted wires, with at most 64 registers
# below it, gets the next larger buffer: sg13g2_buf_8 for sg13g2_buf_4, sg13g2_buf_16 for
# sg13g2_buf_8. A larger or earlier part of the tree keeps its buffers, so no register arrives
# earlier than before except behind a slow net among the latest.
proc trim_registers_below {net} {
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr found [trim_registers_below [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      incr found
    }
  }
  return $found
}
proc trim_load_slew {net} {
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $slowest
}
set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set sped {}
dict for {clock target} {core_clk 0.30 rd_clk 0.20} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lmap name [get_property $pin clocks] {get_name $name}] ne [list $clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend arrivals [list $iterm [get_property $pin arrival_max_rise]]
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set late 0
  set chosen [dict create]
  foreach entry $arrivals {
    lassign $entry iterm arrival
    if {$arrival <= $earliest + $target} {
      continue
    }
    incr late
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $chosen [$inst getName]] && [dict exists $larger $master] && ![$inst isDoNotTouch]
          && [trim_load_slew $net] > 0.15 && [trim_registers_below $net] <= 64} {
        dict set chosen [$inst getName] [list $inst $master [trim_load_slew $net]]
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  puts [format "trim: %s registers arrive from %.3f to %.3f ns at slow, %d later than %.3f ns" $clock \
    $earliest $latest $late [expr {$earliest + $target}]]
  dict for {name entry} $chosen {
    lassign $entry inst master slew
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    puts [format "trim: %s clock buffer %s, %.3f ns on its net, to %s" $clock $name $slew [dict get $larger $master]]
    lappend sped $inst
  }
}

# The bus outputs are judged by the bus window check, and their nets are kept from repair.
hide_bus_outputs
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "trim: setup slack %.3f ns, hold slack %.3f ns at slow on the ECO's extracted wires, bus hold %.3f ns" \
  $setup_slack $hold_slack $bus_hold]

# Find the drivers that the ECO's routing left near the core data nets' transition limit
# As in the ECO, a driver whose slew, or the slew at any of its loads, reaches 97% of the limit gets
# an sg13g2_buf_4 beside it. In release 1.1.3's first run the ECO's routing left an o21ai_1 of the
# read path at 1.266 ns into a 295 um net.
set near_limit {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$net isDoNotTouch]} {
    continue
  }
  set sta_net [get_nets -of_objects $pin]
  set slew [get_property $pin slew_max]
  foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  if {$slew >= 0.97 * $core_transition_limit} {
    lappend near_limit [list $sta_net $inst $slew]
  }
}

# Add the nets that break a pin's own Liberty transition limit
# The core limit above leaves out two kinds of pin with a tighter limit of their own: an input pad's
# core-side output (1.2 ns) and an SRAM input (0.5952 ns). In release 1.1.4's first run the
# test_mode net, which the scan_out gates lengthened and the antenna repair loaded with diodes,
# read 1.323 ns at its pad, and one SRAM's write enable 0.620 ns at the macro, after the ECO. Each
# such net gets an sg13g2_buf_4 at its driver, or at the core's edge nearest an input pad.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set limit_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set sta_net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $sta_net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_full_name $sta_net] in $limit_nets} {
    continue
  }
  set iterm [sta::sta_to_db_pin $driver]
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  lappend limit_nets [get_full_name $sta_net]
  lappend near_limit [list $sta_net [$iterm getInst] $slew]
}
puts "trim: [llength $limit_nets] nets over a pin's own transition limit: $limit_nets"

if {$setup_slack >= $trigger && [llength $near_limit] == 0 && $bus_changed == 0 && [llength $sped] == 0} {
  puts "trim: nothing to repair"
  write_db $build/trim.odb
  exit
}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max $trigger] {
  puts [format "trim: %.3f ns into %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Lock every cell, so that only resized and new cells move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Buffer the drivers near the transition limit
global_route -start_incremental
est::set_parasitics_src placement
set index 0
set core_box [$block getCoreArea]
foreach entry $near_limit {
  lassign $entry sta_net inst slew
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isPad]} {
    set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax])}]
    set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax])}]
  }
  puts [format "trim: buffer %s (%.3f ns) beside %s" [get_full_name $sta_net] $slew [$inst getName]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name trim_load_$index -net_name trim_load_net_$index
  incr index
}

# Repair setup on the extracted wires
# As in the ECO, nets that the repair changes are estimated from their placement, and the smallest
# buffer is kept out.
if {$setup_slack < $trigger} {
  set_dont_use [get_lib_cells sg13g2_buf_1]
  repair_timing -setup -setup_margin $margin
  puts [format "trim: setup slack %.3f ns after repair, on the extracted wires and the estimate of changed nets" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Legalize the resized and new cells, then unlock
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    if {$inst ni $pinned} {
      $inst setPlacementStatus PLACED
    }
    incr resized
  }
}
foreach inst $moved_aside {
  $inst setPlacementStatus PLACED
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
proc trim_antennas {tag} {
  global build
  set antenna_nets [check_antennas]
  puts "trim: $antenna_nets nets with antenna violations after the $tag"
  set round 0
  while {$antenna_nets > 0 && $round < 3} {
    incr round
    repair_antennas -iterations 3
    check_placement -verbose
    global_connect
    detailed_route -output_drc $build/reports/trim_drc_${tag}_antenna_$round.rpt -verbose 1
    set antenna_nets [check_antennas]
    puts "trim: $antenna_nets nets with antenna violations after round $round"
  }
}
trim_antennas repair

# Delay the scan inputs short of hold at fast
# The ECO repairs hold at slow, and sign-off reads the worst hold at fast, on scan inputs. In
# release 1.1.4's first run the chain link into a syndrome accumulator read +0.049 ns at fast on
# the ECO's database (release 1.1.3: +0.071 ns, elsewhere), and +0.057 ns after this stage, whose
# routing of the clock nets changed above moved that link from over 0.12 ns, as read before the
# routing, to the worst. So the routed database is written and extracted at fast, one session a
# mode, and each scan input under 0.08 ns of hold there gets an sg13g2_dlygate4sd3_1 (about
# 0.25 ns at fast) in front of it, where its setup slack at slow leaves 1 ns. A scan input carries
# no functional data, so the functional paths keep their timing. Only the new cells move, and only
# the nets of the delay cells are routed again.
write_db $build/trim_routed.odb
set scan_misses [dict create]
foreach mode {func shift} {
  exec env BUILD_DIR=$::env(BUILD_DIR) MISS_STAGE=trim_routed MISS_MARGIN=0.08 SDC_FILE=flow/scarba_$mode.sdc \
    openroad -exit -no_splash flow/scan_hold_misses.tcl >@stdout 2>@stderr
  set file [open $build/trim_routed_scan_hold_misses_scarba_$mode.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      dict set scan_misses [lindex $line 0] 1
    }
  }
  close $file
}
puts "trim: [dict size $scan_misses] scan inputs under 0.08 ns of hold at fast after routing"
if {[dict size $scan_misses] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set hold_nets [dict create]
  set index 0
  dict for {name unused} $scan_misses {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < 1.0} {
      puts [format "trim: scan hold at %s left, setup slack %.3f ns" $name $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set scan_input [$inst findITerm SCD]
    dict set hold_nets [[$scan_input getNet] getName] [$scan_input getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name trim_scan_hold_$index \
      -net_name trim_scan_hold_net_$index
    dict set hold_nets [[$scan_input getNet] getName] [$scan_input getNet]
    incr index
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  dict for {name net} $hold_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "trim: $index delay cells on scan inputs short of hold at fast, [dict size $hold_nets] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build/reports/trim_hold_drc.rpt -verbose 1
  trim_antennas hold
}
check_placement -verbose
check_supply_pins trim

write_db $build/trim.odb
