# Damaged copies that each flow check must reject
set build $::env(BUILD_DIR)
set work $build/negative
file mkdir $work
file copy -force $build/sync_first_stages.txt $work/sync_first_stages.txt

# Run a command that must fail and print the expected words
# Each case below writes a bad copy under build/flow/negative and stops this script unless the
# check fails on it with the expected message.
proc expect_failure {label expected args} {
  puts "negative: $label"
  set status [catch {exec {*}$args 2>@1} output]
  if {!$status} {
    error "negative: $label passed the check"
  }
  if {![string match *$expected* $output]} {
    puts $output
    error "negative: $label failed without '$expected'"
  }
  puts "negative: $label rejected ($expected)"
}

# Write a damaged copy of the placed database
proc damaged_copy {name body} {
  set script $::work/$name.tcl
  set file [open $script w]
  puts $file "read_db $::build/place.odb"
  puts $file "set block \[ord::get_db_block\]"
  puts $file $body
  puts $file "write_db $::work/$name.odb"
  close $file
  exec openroad -exit -no_splash $script >@stdout 2>@stderr
}

# Write a session that reads a damaged copy and runs one of the stage checks on it
proc check_session {name body} {
  set script $::work/${name}_check.tcl
  set file [open $script w]
  puts $file "read_db $::work/$name.odb"
  puts $file "source flow/checks.tcl"
  puts $file $body
  close $file
  return $script
}

set openroad {openroad -exit -no_splash}

# Read the macro halos
set file [open flow/setup.tcl]
set setup [read $file]
close $file
regexp {\nset halo_side ([0-9.]+)} $setup -> halo_side
regexp {\nset halo_edge ([0-9.]+)} $setup -> halo_edge

# Turn a middle-row macro upright, so that its pins face away from the decoder band
damaged_copy wrong_orientation {
  foreach inst [$block getInsts] {
    if {[regexp {g_buffer\\?\[1\\?\]\.g_bank\\?\[1\\?\]} [$inst getName]]} {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
  }
}
expect_failure "macro orientation" "pins facing south, away from its band" \
  env CHECK_ODB=$work/wrong_orientation.odb {*}$openroad scripts/check_floorplan.tcl

# Break a scan chain by opening one scan data pin
damaged_copy broken_chain {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      [$inst findITerm SCD] disconnect
      break
    }
  }
}
expect_failure "scan chain" "does not reach scan_out" \
  env CHECK_ODB=$work/broken_chain.odb {*}$openroad scripts/check_floorplan.tcl

# Connect a scan_out pad straight to its chain, past the gate that test_mode holds
damaged_copy ungated_scan_out {
  set gate [$block findInst scan_out_gate_0]
  set pad_pin [[$block findInst u_pad_scan_out_0] findITerm c2p]
  $pad_pin disconnect
  $pad_pin connect [[$gate findITerm A] getNet]
}
expect_failure "scan_out gate" "without its test_mode gate" \
  env CHECK_ODB=$work/ungated_scan_out.odb {*}$openroad scripts/check_floorplan.tcl

# Hold a scan_out gate by scan_en instead of test_mode
damaged_copy scan_en_gate {
  set gate [$block findInst scan_out_gate_1]
  set enable [[$block findInst u_pad_scan_en] findITerm p2c]
  [$gate findITerm B] disconnect
  [$gate findITerm B] connect [$enable getNet]
}
expect_failure "scan_out gate" "scan_out gate scan_out_gate_1 is held by 'u_pad_scan_en/p2c', not by test_mode" \
  env CHECK_ODB=$work/scan_en_gate.odb {*}$openroad scripts/check_floorplan.tcl

# Swap the IOVSS pad beside ob_clk with the next bus pad
damaged_copy supply_order {
  set supply [$block findInst u_pad_iovss_east_1]
  set data [$block findInst u_pad_ob_data_7]
  set supply_location [$supply getLocation]
  set data_location [$data getLocation]
  foreach inst [list $supply $data] {
    $inst setPlacementStatus PLACED
  }
  $supply setLocation {*}$data_location
  $data setLocation {*}$supply_location
  foreach inst [list $supply $data] {
    $inst setPlacementStatus FIRM
  }
}
expect_failure "I/O supply order" "ob_clk does not stand between an IOVDD and an IOVSS pad" \
  env CHECK_ODB=$work/supply_order.odb {*}$openroad scripts/check_floorplan.tcl

# Move a macro into the halo of its neighbour
damaged_copy macro_overlap {
  foreach inst [$block getInsts] {
    if {[regexp {g_buffer\\?\[1\\?\]\.g_bank\\?\[0\\?\]} [$inst getName]]} {
      set box [$inst getBBox]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] - 60000}] [$box yMin]
      $inst setPlacementStatus FIRM
    }
  }
}
expect_failure "macro placement" "closer than their halos" \
  {*}$openroad [check_session macro_overlap "check_macros negative $halo_side $halo_edge"]

# Leave one cell's ground pin open
damaged_copy open_supply {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      [$inst findITerm VSS] disconnect
      break
    }
  }
}
expect_failure "supply pin" "supply pins are not connected" \
  {*}$openroad [check_session open_supply {check_supply_pins negative}]

# Drop the bus output delays, leaving ob_data unconstrained
set file [open flow/scarba_func.sdc]
set sdc [read $file]
close $file
set file [open $work/unconstrained.sdc w]
puts $file [regsub -all {\nset_output_delay -clock ob_clk [^\n]*} $sdc ""]
close $file
expect_failure "unconstrained endpoint" "check_setup is not clean" \
  env SDC_FILE=$work/unconstrained.sdc {*}$openroad flow/check_constraints.tcl

# Misspell the bus clock gate
set file [open $work/unmatched.sdc w]
puts $file [string map {u_bus_clock_gate u_bus_clock_gat} $sdc]
close $file
expect_failure "unmatched name" "constraint matches nothing" \
  env SDC_FILE=$work/unmatched.sdc {*}$openroad flow/check_constraints.tcl

puts "negative: every damaged copy was rejected"
