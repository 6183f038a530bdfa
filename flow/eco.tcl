# Repairs on the routed database of scarba_chip
source flow/setup.tcl
source flow/checks.tcl
source flow/repair.tcl
source flow/annotation.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Find what is left to repair
# Timing, slew and capacitance are read at slow on the extracted wires, at sign-off's maximum RC,
# and the ECO routes only when they, with the margins below, or antennas need it.
# The wires were extracted in a session of their own, because extraction drops the router's
# patches from the database that this stage writes.
read_spef $build/route_slow.spef
set split_nets [partly_annotated_nets]
puts "eco: [llength $split_nets] nets extracted only in part: $split_nets"
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set antenna_nets [check_antennas]
puts [format "eco: setup slack %.3f ns, hold slack %.3f ns at slow, %d nets with antenna violations" \
  $setup_slack $hold_slack $antenna_nets]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# The output pads' pins into the 10 pF board load always count here, above their Liberty limits.
puts "eco: $electrical slew and capacitance violations at slow, the output pads' own included"

# List the shift mode's hold misses at slow and fast, one session a corner
# In shift the read and SPI trees hang off core_clk behind their test clock muxes, so the paths
# between them, crossings in the functional mode, are timed as one clock across about 1 ns of skew
# between the trees. The functional repair below cannot see them, and the placement estimate of
# the shift stage left cfg_sector_period 0.061 ns short at sign-off.
set shift_misses [dict create]
foreach corner {slow fast} {
  exec env MISS_CORNER=$corner MISS_STAGE=route openroad -exit -no_splash flow/shift_hold_misses.tcl >@stdout 2>@stderr
  set file [open $build/route_shift_hold_misses_$corner.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      dict set shift_misses [lindex $line 0] 1
    }
  }
  close $file
}
puts "eco: [dict size $shift_misses] register inputs short of hold in shift"

if {$setup_slack >= 0.2 && $hold_slack >= 0.0 && $antenna_nets == 0 && $electrical == 0 \
    && [llength $split_nets] == 0 && [dict size $shift_misses] == 0} {
  puts "eco: nothing to repair"
  write_db $build/eco.odb
  exit
}

# Note where every cell stands, and lock it
# Only new and resized cells may then move, so that few nets need routing again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair slew, setup and hold at slow
# The repair runs with the slow corner alone, because with both corners loaded the bus clocks' mixed
# latencies stopped the hold repair after three buffers. The setup margin of 0.35 ns and the 20%
# slew and capacitance margins cover the nets that this stage routes again, which repair sees only
# as estimates: with 0.2 ns the routed result kept only +0.036 ns, and -0.018 ns once the shift-mode
# delay cells had moved the routes.
global_route -start_incremental

# Estimate the nets that repair changes from their placement
# Without a parasitics source the resizer times a new or split net with no wire at all (EST-0027),
# so an earlier ECO put sg13g2_buf_1 on reset and data nets that then drove up to 270 fF with
# 1.7 ns slews once routed, and recovery missed by 1.36 ns at sign-off. The source is set after the
# SPEF is read, so that every net left alone keeps its extracted wire. The smallest buffer is kept
# out for the same reason.
est::set_parasitics_src placement
set_dont_use [get_lib_cells sg13g2_buf_1]
set port_nets [limit_core_transition]
repair_design -slew_margin 20 -cap_margin 20
release_core_transition $port_nets

# Read which cells have the smallest load limit, 0.3 pF
set small_drives {}
set cell ""
set direction ""
set liberty [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach line [split [read $liberty] \n] {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    dict set small_drives $cell 1
  } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> limit]} {
    dict set small_drives $cell [expr {$limit <= 0.3}]
  }
}
close $liberty

# Buffer the drivers that repair leaves within 10% of their limits
# repair_design judges each net on its placement estimate, which misses nets that route around a
# macro row at twice their Manhattan length: a 540 um net from syndrome to bm_solver extracted at
# 196 fF with a 2.53 ns slew at slow, over the 2.507 ns limit, and read-data registers drove up to
# 303 fF against 300 fF. On the extracted wires, each driver whose slew, or the slew at any of its
# loads, is within 10% of the core data nets' 1.26 ns limit, or whose load at the 0.3 pF limit is
# within 10% of it, gets a sg13g2_buf_4 beside it that drives the loads. Judged at the driver
# alone, a trial left two register inputs at 1.35 ns behind the wire of their net.
set scene [sta::cmd_scene]
set near_limit {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set net [$iterm getNet]
  if {[$master isPad] || [$master isBlock] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$net isDoNotTouch]} {
    continue
  }
  set sta_net [get_nets -of_objects $pin]
  set slew [get_property $pin slew_max]
  foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  set load [$sta_net capacitance $scene max]
  set small [expr {[dict exists $small_drives [$master getName]] && [dict get $small_drives [$master getName]]}]
  if {$slew > 0.9 * $core_transition_limit || ($small && $load > 0.27e-12)} {
    lappend near_limit [list $sta_net $inst $slew $load]
  }
}
set index 0
foreach entry $near_limit {
  lassign $entry sta_net inst slew load
  lassign [$inst getLocation] x y
  puts [format "eco: buffer %s (%.2f ns, %.0f fF) beside %s" [get_full_name $sta_net] $slew \
    [expr {$load * 1e15}] [$inst getName]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_load_$index -net_name eco_load_net_$index
  incr index
}
puts "eco: $index drivers near their slew or load limit buffered"
repair_timing -setup -setup_margin 0.35 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]

# Delay the shift mode's short register inputs
# Each gets an sg13g2_dlygate4sd3_1 (about 0.6 ns at slow, 0.25 ns at fast) beside it, where the
# functional setup slack at slow leaves 1 ns for it; the others are reported and left.
set index 0
dict for {name unused} $shift_misses {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < 1.0} {
    puts [format "eco: shift hold at %s left, functional setup slack %.3f ns" $name $setup]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_shift_hold_$index \
    -net_name eco_shift_hold_net_$index
  incr index
}
puts "eco: $index delay cells on shift-mode hold misses"

# Speed the bus registers short of setup
# The nets from the bus registers to their pads are kept from repair. A data register whose output
# setup slack at slow is under 0.11 ns (the 0.1 ns margin and 0.01 ns for the routing below) is
# tried as an sg13g2_sdfrbpq_2. It keeps the larger master only while its own hold slack stays at
# 0.1 ns or more and the worst hold slack of the bus at 0.075 ns or more, the 0.065 ns bounce
# allowance with room for that routing, because the larger master's clock pin loads the bus clock
# branch and makes the ob_clk register's clock later too. In the recovery run the threshold of
# 0.13 ns swapped seven registers, and the window's hold side fell from +0.080 to +0.062 ns at
# ob_data[10], which was not swapped. In release 1.1 the register of ob_data[0], which the middle
# SRAM's keep-out holds 141 um from its pad, set the window's setup side at +0.089 ns.
proc worst_bus_hold {} {
  set paths [find_timing_paths -to [get_ports {ob_data[*]}] -path_delay min -group_path_count 100 \
    -endpoint_path_count 1]
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
# The larger master is one site wider. The register keeps its place, locked, and the cells that the
# wider master covers are freed for the legalizer to move aside, because a register moved away from
# its pad loses more than the master gains: the recovery run's legalizer moved one 86 um, which took
# its setup from +0.143 ns on the estimate to +0.034 ns routed. A register whose wider master would
# cover another bus register or an end cap, or leave the rows, keeps its master.
set neighbours [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] && ![$master isEndCap]} {
    continue
  }
  set box [$inst getBBox]
  set name [expr {[$master isEndCap] ? "fixed:[$inst getName]" : [$inst getName]}]
  lappend neighbours $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc covered_cells {inst neighbours} {
  set own [$inst getName]
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set covered [list]
  foreach {name x0 y0 x1 y1} $neighbours {
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom && $name ne $own} {
      lappend covered $name
    }
  }
  return $covered
}
set core_box [$block getCoreArea]
set swapped [dict create]
set freed [dict create]
set faster 0
foreach port [get_ports {ob_data[*]}] {
  set setup [get_property [find_timing_paths -to $port -path_delay max] slack]
  if {$setup >= 0.11} {
    continue
  }
  set register [get_cells -of_objects [get_property [find_timing_paths -to $port -path_delay max] startpoint]]
  set master [get_property $register ref_name]
  replace_cell $register sg13g2_sdfrbpq_2
  set inst [sta::sta_to_db_inst $register]
  set covered [covered_cells $inst $neighbours]
  if {[lsearch -glob $covered "u_core.u_ob_streamer.*"] >= 0 || [lsearch -glob $covered "fixed:*"] >= 0 ||
      [[$inst getBBox] xMax] > [$core_box xMax] ||
      [[$inst getBBox] xMin] < [$core_box xMin]} {
    replace_cell $register $master
    puts [format "eco: %s kept as %s, setup %.3f ns, no room beside it" [get_full_name $port] $master $setup]
    continue
  }
  set faster_setup [get_property [find_timing_paths -to $port -path_delay max] slack]
  set faster_hold [get_property [find_timing_paths -to $port -path_delay min] slack]
  set bus_hold [worst_bus_hold]
  if {$faster_hold < 0.1 || $bus_hold < 0.075} {
    replace_cell $register $master
    puts [format "eco: %s kept as %s, setup %.3f ns, hold as sg13g2_sdfrbpq_2 %.3f ns, bus hold %.3f ns" \
      [get_full_name $port] $master $setup $faster_hold $bus_hold]
    continue
  }
  puts [format "eco: %s register as sg13g2_sdfrbpq_2, setup %.3f to %.3f ns, hold %.3f ns, bus hold %.3f ns, %d cells moved aside" \
    [get_full_name $port] $setup $faster_setup $faster_hold $bus_hold [llength $covered]]
  dict set swapped [$inst getName] 1
  foreach name $covered {
    dict set freed $name 1
  }
  incr faster
}
puts "eco: $faster bus registers sped up"

# Free the resized cells and legalize the new ones
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $swapped $name]} {
    $inst setPlacementStatus LOCKED
  } elseif {[dict exists $freed $name] ||
            ([dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName])} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Remove the wires of every net whose pins were added or moved
# Every other net keeps its wires, the 17 bus pad nets included, so that the bus window read
# before this stage stands unless a bus register itself changed. Release 1.1.1 stripped every net
# on a macro or pad pin, because a router started on a saved database had stopped on their
# off-grid jogs (DRT-1010); 83 nets rerouted on release 1.1.1's routed database with those nets
# kept routed in 10 minutes without it.
# A sped-up bus register keeps its place, and the wider master differs from the smaller one only in
# its Q pin, so its other nets keep their wires. Routing the bus clock net again moved the arrival at
# the bus registers in the recovery run and took the window's hold side from +0.08 to +0.062 ns.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$master getName]]} {
    continue
  }
  set old_master "NULL"
  if {[dict exists $swapped $name]} {
    set old_master [[ord::get_db] findMaster [lindex [dict get $before $name] 1]]
  }
  foreach iterm [$inst getITerms] {
    if {$old_master ne "NULL"} {
      set shape [[$iterm getMTerm] getBBox]
      set old_term [$old_master findMTerm [[$iterm getMTerm] getName]]
      if {$old_term ne "NULL" && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq
          [list [[$old_term getBBox] xMin] [[$old_term getBBox] yMin] [[$old_term getBBox] xMax] [[$old_term getBBox] yMax]]} {
        continue
      }
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# Route again the nets that the extraction split, so that their paths start where earlier ones end
set block [ord::get_db_block]
foreach name $split_nets {
  dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# Repair the antennas of the routed again nets
# Each round puts diodes beside the gates that check_antennas names and routes again, in this
# session, three rounds at most. No antenna repair runs before this routing: it would judge the nets
# that the repairs above changed on their old wires, and on the first run of the mended read path it
# put 333 diodes where those wires had gone, one of them 283 um from the buffer that now drives its
# net, which cost 0.2 ns of setup into a data gate and stopped the trim stage (RSZ-0074).
set antenna_nets [check_antennas]
puts "eco: $antenna_nets nets with antenna violations after the repair"
set round 0
while {$antenna_nets > 0 && $round < 3} {
  incr round
  repair_antennas -iterations 3
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/reports/eco_drc_antenna_$round.rpt -verbose 1
  set antenna_nets [check_antennas]
  puts "eco: $antenna_nets nets with antenna violations after round $round"
}
check_placement -verbose
check_supply_pins eco

write_db $build/eco.odb

# Judge the bus window on this database's own extraction at slow and fast
# The bus registers' speed-up above was judged before the routing; a swapped register's nets are
# the only bus nets that it routes again.
if {[catch {exec env CHECK_ODB=$build/eco.odb openroad -exit -no_splash scripts/check_bus_window.tcl} output]} {
  puts "eco: the bus window check failed on the routed database"
}
foreach line [split $output "\n"] {
  if {[string match check* $line]} {
    puts "eco: $line"
  }
}
