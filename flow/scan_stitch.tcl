# Scan chain stitching by location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set band_height [expr {round(20.0 * $dbu)}]
set db [ord::get_db]

# Find test_mode behind its pad
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
  error "scan: test_mode drives nothing behind its pad"
}

# Read the synchronizer first stages that synthesis listed
set file [open $build/sync_first_stages.txt]
set first_stages [split [string trim [read $file]] "\n"]
close $file

# Collect the scan flops with their centres
# Each chain takes a quarter of them, in vertical strips from west to east, and runs down the
# western half of its strip and back up the eastern half, so that it starts and ends near the north
# scan pads. Chain lengths differ by one flop at most.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: only $flop_count scan flops"
}
set flops [lsort -integer -index 1 $flops]

# Order one half strip in bands of rows, alternating direction
proc band_order {flops band_height downward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 {*}[expr {$downward ? "-decreasing" : "-increasing"}] $keyed]
  set ordered {}
  foreach item $keyed {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Tell whether a register's reset pin is driven by logic rather than a tie cell
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
    }
  }
  return [expr {[[$iterm getNet] getBTerms] ne ""}]
}

# Find or make the net on an instance pin
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Run down the western half and up the eastern half
  set half [expr {$length / 2}]
  set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
    [band_order [lrange $strip $half end] $band_height 0]]

  # End the chain on a register with a reset that is no synchronizer's first stage
  # The scan output pad shows the last register in functional mode too, so a register without a
  # reset (an SRAM read-data register) would leave the pad unknown after reset.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index 0]
    if {[string map {\\ {}} [$inst getName]] ni $first_stages && [has_reset $inst]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain has no register with a reset to end on"
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  # Stitch from the scan_in pad through every flop to the scan_out pad
  set net [pin_net [$block findInst u_pad_scan_in_$chain] p2c]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set net [pin_net $inst Q]
  }

  # Reach the pad through an AND gate with test_mode
  # In functional mode the gate holds scan_out low, as the RTL ties it, so the output pad and its
  # board load do not toggle with the last register. The last registers of release 1.1.3's chains
  # toggled there, and their four pads took 0.46 mW of the workload's power at typical.
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gated
  set last_box [[lindex $order end 0] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  set pad_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set tie_net [$pad_pin getNet]
  $pad_pin disconnect
  $pad_pin connect $gated
  puts "scan: chain $chain holds $length flops, ends on [[lindex $order end 0] getName]"

  # Remove the tie that held scan_out low once it drives nothing
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
}
