# Repair procedures shared by the stages

# Repair hold at fast, leaving out the bus registers' inputs
# With two corners loaded, ob_clk_div takes the slow corner's latency up to its gate at the fast
# corner too, so hold into the bus registers reads about 1 ns worse than in a session of one
# corner. Buffers added for that broke setup at slow by 0.75 ns, so the nets into their data and
# scan inputs are kept from this repair, and their hold checks are cut for its length, because
# keeping the nets alone let the repair put delay cells further up (on ob_streamer's beat count,
# which also feeds the SRAM write gates). In a session of the fast corner alone these inputs keep
# about 1 ns of hold slack. The shift mode's own repair, with no generated clock, still covers the
# scan inputs.
proc repair_hold {margin max_percent} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_ob_streamer\.ob_(data\\\[\d+\\\]|clk)\$} [$inst getName]]} {
      continue
    }
    foreach pin {D SCD} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
      }
    }
  }
  if {[llength $kept] < 17} {
    error "repair_hold: found only [llength $kept] bus register input nets"
  }
  set bus_inputs [get_pins {u_core.u_ob_streamer.ob_data*/D u_core.u_ob_streamer.ob_data*/SCD
    u_core.u_ob_streamer.ob_clk*/D u_core.u_ob_streamer.ob_clk*/SCD}]
  if {[llength $bus_inputs] != 34} {
    error "repair_hold: found [llength $bus_inputs] of 34 bus register inputs"
  }
  set_false_path -hold -to $bus_inputs
  unset_case_analysis [get_ports scan_en]
  set sram_clocks [add_sram_hold_margin]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $max_percent
  unset_clock_uncertainty -hold $sram_clocks
  set_case_analysis 0 [get_ports scan_en]
  unset_path_exceptions -hold -to $bus_inputs
  foreach net $kept {
    $net setDoNotTouch 0
  }
}

# Give the SRAM inputs 0.3 ns more hold margin for the repairs
# Their hold time is 0.85 ns at slow, and on extracted wires after routing they read 0.34 ns
# worse than on the placement estimate, because the port registers' extra clock stages behind their
# gates lose more delay than the macro's own leaf. The margin is set on the macros' clock pins and
# taken off again after the repair.
proc add_sram_hold_margin {} {
  set sram_clocks [get_pins -hierarchical *u_sram.u_macro/A_CLK]
  if {[llength $sram_clocks] != 9} {
    error "add_sram_hold_margin: found [llength $sram_clocks] of 9 SRAM clock pins"
  }
  set_clock_uncertainty -hold 0.35 $sram_clocks
  return $sram_clocks
}

# Keep the bus outputs from repair in a session of two corners
# There the bus clocks take the slow corner's latency at the fast corner too, and the bus outputs
# read about 4 ns short for setup and for hold, which repair cannot mend and spends its passes on:
# one global-route repair had not left its first setup pass after 40 minutes, and another spent 20
# minutes adding hold buffers on the global routes. The exception lives in the session only. The
# bus window is judged by flow/timing.tcl with one corner loaded, and by sign-off.
proc hide_bus_outputs {} {
  set_false_path -to [get_ports {ob_data[*] ob_clk}]
}

# Hold the core's data nets to the specification's transition limit
# The limit binds the flow's own repair_design only (doc/spec.rst, Data net transition), and the
# design falls back to the slow Liberty's default limit after it. The port nets, from each pad to
# its bond pad, drive or receive the board and keep their Liberty and constraint limits, so they
# are kept from the repair while the limit stands.
proc limit_core_transition {} {
  set_max_transition $::core_transition_limit [current_design]
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] > 0 && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  return $kept
}
proc release_core_transition {kept} {
  foreach net $kept {
    $net setDoNotTouch 0
  }
  set_max_transition $::liberty_transition_limit [current_design]
}
