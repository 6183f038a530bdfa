# Hold repair of the scan shift mode
set corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
source flow/repair.tcl

read_db $build/cts.odb

# Find the clock root behind a clock pin
# The walk goes up through buffers and clock gates to a clock mux or a pad.
proc clock_root {iterm} {
  set seen 0
  while {$seen < 40} {
    incr seen
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad] || [string match *clock_mux* [$inst getName]]} {
      return [$inst getName]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return [$inst getName] }
    set iterm $next
  }
  return ""
}

# Find the register behind a scan input
proc scan_source {iterm} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} { return $inst }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Find the clock pins of scan links between two clock roots
proc cross_tree_scan_clocks {} {
  set pins {}
  foreach pin [get_pins -hierarchical */SCD] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set source [scan_source $iterm]
    if {$source eq ""} continue
    set root [clock_root [$inst findITerm CLK]]
    set source_root [clock_root [$source findITerm CLK]]
    if {$root ne $source_root} {
      foreach p [get_pins -of_objects [$pin instance]] {
        if {[string match */CLK [get_full_name $p]]} { lappend pins $p }
      }
    }
  }
  return $pins
}

# Read the shift mode with the tree built
# In shift both test clock muxes hand core_clk to the read and SPI registers, and the chains run
# through registers of every domain in the order of their places, so the links between the trees
# need hold buffers that the functional mode cannot show.
set ::clock_tree_built 1
set ::env(SDC_FILE) flow/scarba_shift.sdc
read_constraints
estimate_parasitics -placement
puts "shift_hold: hold slack before repair [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# Repair hold at fast
# The margin of 0.1 ns covers the minimum wire RC of the fast corner at sign-off, where a scan
# link read 0.01 ns short after a margin of 0.05 ns.
set sram_clocks [add_sram_hold_margin]

# Give the scan links between clock roots 0.1 ns more
# In shift the read and SPI trees hang off core_clk behind their clock muxes, and their skew against
# the core tree moves by more than the margin once routed: a link from a core-tree register into
# rd_acq read 0.028 ns short at sign-off. The margin is set on the capturing clock pins only, since
# a margin of 0.15 ns on every link cost 11,600 um2 of hold buffers and broke the utilization band.
set link_clocks [cross_tree_scan_clocks]
puts "shift_hold: [llength $link_clocks] scan links between clock roots"
set_clock_uncertainty -hold 0.15 $link_clocks
repair_timing -hold -hold_margin 0.1 -allow_setup_violations -max_buffer_percent 20
unset_clock_uncertainty -hold $sram_clocks
unset_clock_uncertainty -hold $link_clocks
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins shift_hold

estimate_parasitics -placement
puts "shift_hold: setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

write_db $build/shift_hold.odb
