# Clock insertion and port register skew check
source flow/setup.tcl

# Name the check after the mode of the constraints
set mode [expr {[string match *shift* [file tail $::env(SDC_FILE)]] ? "shift" : "func"}]
set check_name [expr {$mode eq "shift" ? "clock_tree_shift" : "clock_tree"}]

# Read the database that CHECK_ODB names
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check $check_name: FAIL, $odb_file is missing"
  exit 1
}
puts "check: reading $odb_file"
read_db $odb_file
set ::clock_tree_built 1
read_constraints

# Choose the parasitics the database can give
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}
if {$routed} {
  puts "check: extracting parasitics at slow from the routed wires, as the flow and sign-off do"
  close [file tempfile spef_file .spef]
  set status [catch {extract_corner slow $spef_file} message]
  file delete $spef_file
  if {$status} {
    puts "check $check_name: FAIL, the extracted parasitics do not read back: $message"
    exit 1
  }
} elseif {$guided} {
  puts "check: estimating parasitics from the global route"
  estimate_parasitics -global_routing
} else {
  puts "check: estimating parasitics from placement"
  estimate_parasitics -placement
}

# List the drivers that have no parasitics
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  puts "check $check_name: FAIL, no parasitic annotation report"
  exit 1
}
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
  set unannotated([string trim $line]) 1
}
puts "check: $count drivers without parasitics"

# Time the design once before reading pin arrivals
# Reading an arrival before the timing graph exists crashes OpenSTA after a global-route estimate.
report_worst_slack -max -digits 3

# Collect the insertion delay at every register and macro clock pin
# It counts from the pad pin of each clock's pad, so the board driver that the constraints put on
# the port is left out. ob_clk_div counts from the core_clk pad. Every sink has one clock in this
# mode; a pin that two clocks reach would get the later arrival for both.
if {$mode eq "shift"} {
  set pads {scan_clk u_pad_core_clk}
} else {
  set pads {core_clk u_pad_core_clk rd_clk u_pad_rd_clk spi_clk u_pad_spi_sck ob_clk_div u_pad_core_clk}
}
dict for {clock pad} $pads {
  set arrivals($clock) {}
  set origin($clock) [get_property [get_pins $pad/pad] arrival_max_rise]
}
set bare_sinks 0
array set macro_pins {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[info exists arrivals($name)]} {
      set insertion [expr {[get_property $pin arrival_max_rise] - $origin($name)}]
      dict set arrivals($name) [get_full_name $pin] $insertion
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set macro_pins([get_full_name $pin]) $name
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1 || [info exists unannotated([get_full_name $driver])]} {
        incr bare_sinks
      }
    }
  }
}
# Write every sink's place and arrival where CLOCK_ARRIVALS names a file
if {[info exists ::env(CLOCK_ARRIVALS)]} {
  set file [open $::env(CLOCK_ARRIVALS) w]
  set microns [expr {2.0 * [$block getDbUnitsPerMicron]}]
  foreach clock [dict keys $pads] {
    dict for {name value} $arrivals($clock) {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      set box [$inst getBBox]
      set kind [expr {[info exists macro_pins($name)] ? "macro" : "register"}]
      puts $file [format "%s %s %.3f %.3f %.4f" $clock $kind [expr {([$box xMin] + [$box xMax]) / $microns}] \
        [expr {([$box yMin] + [$box yMax]) / $microns}] $value]
    }
  }
  close $file
  puts "check: wrote the sinks' arrivals to $::env(CLOCK_ARRIVALS)"
}

if {$bare_sinks > 0} {
  puts "check $check_name: FAIL, $bare_sinks clock sinks sit on nets without parasitics or with no single driver"
  exit 1
}

# Find the registers on port paths of each clock
# Registers of another clock behind a port are crossings through synchronizers, not port timing.
set port_groups {
  rd_clk {rd_data[*] rd_lock rd_defect rd_gate rd_acq rd_sector}
  ob_clk_div {ob_data[*] ob_clk}
  spi_clk {spi_mosi spi_csn spi_miso}
}
if {$mode eq "shift"} {
  set port_groups {}
}
dict for {clock ports} $port_groups {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set cells {}
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set port_pins($clock) {}
  foreach pin [get_pins -of_objects $cells] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals($clock) $name] && $name ni $port_pins($clock)} {
      lappend port_pins($clock) $name
    }
  }
}

# Report each clock
set worst 0.0
set worst_clock ""
foreach clock [dict keys $pads] {
  set values [dict values $arrivals($clock)]
  if {[llength $values] == 0} {
    puts "check $check_name: FAIL, clock $clock reaches no register or macro"
    exit 1
  }
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  puts [format "check: %-10s insertion max %.3f ns, min %.3f ns over %d sinks, skew %.3f ns, from %.3f ns at the pad" \
    $clock $latest $earliest [llength $values] [expr {$latest - $earliest}] $origin($clock)]
  if {$latest > $worst} {
    set worst $latest
    set worst_clock $clock
  }

  # Spread the registers alone, the macros being early on purpose
  set register_values {}
  dict for {name value} $arrivals($clock) {
    if {![info exists macro_pins($name)]} {
      lappend register_values $value
    }
  }
  set register_skew($clock) [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}]
  puts [format "check: %-10s registers %d, insertion %.3f to %.3f ns, register skew %.3f ns" $clock \
    [llength $register_values] [tcl::mathfunc::min {*}$register_values] [tcl::mathfunc::max {*}$register_values] \
    $register_skew($clock)]

  # Spread the port registers about their mean
  if {![info exists port_pins($clock)]} {
    continue
  }
  set port_values {}
  foreach pin $port_pins($clock) {
    lappend port_values [dict get $arrivals($clock) $pin]
  }
  if {[llength $port_values] == 0} {
    puts "check $check_name: FAIL, found no port registers on $clock"
    exit 1
  }
  set mean [expr {[::tcl::mathop::+ {*}$port_values] / double([llength $port_values])}]
  set spread [expr {max([tcl::mathfunc::max {*}$port_values] - $mean, $mean - [tcl::mathfunc::min {*}$port_values])}]
  puts [format "check: %-10s port registers %d, mean insertion %.3f ns, spread %.3f ns from the mean" \
    $clock [llength $port_values] $mean $spread]
}

# Offset each SRAM's clock against the registers that drive its data, mask and address
# The macro's hold at slow, the registers' launch, the hold uncertainty and the early derate on
# the registers' clock ask for 0.90 ns on late arrivals (doc/spec.rst, Clock trees).
set offset_floor 0.90
set offset_short {}
if {$mode eq "func"} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  if {[llength $macros] != 9} {
    puts "check $check_name: FAIL, found [llength $macros] of 9 SRAMs"
    exit 1
  }
  foreach macro $macros {
    set clock_pin [get_pins -of_objects $macro -filter "name == A_CLK"]
    set clock_name [get_full_name $clock_pin]
    if {![info exists macro_pins($clock_name)]} {
      puts "check $check_name: FAIL, [get_full_name $macro] has no clock arrival"
      exit 1
    }
    set inputs [get_pins -of_objects $macro -filter "name =~ A_DIN* || name =~ A_BM* || name =~ A_ADDR*"]
    set launch {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      foreach pin [get_pins -of_objects $cell -filter "name == CLK"] {
        set name [get_full_name $pin]
        if {[dict exists $arrivals(core_clk) $name] && ![info exists macro_pins($name)]} {
          lappend launch [dict get $arrivals(core_clk) $name]
        }
      }
    }
    if {[llength $launch] == 0} {
      puts "check $check_name: FAIL, found no registers in front of [get_full_name $macro]"
      exit 1
    }
    set offset [expr {[tcl::mathfunc::min {*}$launch] - [dict get $arrivals(core_clk) $clock_name]}]
    puts [format "check: SRAM %s clock %.3f ns, %d registers in front from %.3f ns, offset %.3f ns" \
      [get_full_name $macro] [dict get $arrivals(core_clk) $clock_name] [llength $launch] \
      [tcl::mathfunc::min {*}$launch] $offset]
    if {$offset < $offset_floor} {
      lappend offset_short [get_full_name $macro]
    }
  }
}

# Check the insertion limit and the skew targets
# Arrivals are the late ones at the slow corner, with the 5% derate of the constraints.
set limit 3.5
set skew_targets [expr {$mode eq "func" ? {core_clk 0.30 rd_clk 0.20} : {}}]
set misses {}
if {$worst > $limit} {
  lappend misses [format "insertion %.3f ns on %s over %.1f ns" $worst $worst_clock $limit]
}
dict for {clock target} $skew_targets {
  puts [format "check: %-10s register skew %.3f ns, target %.2f ns" $clock $register_skew($clock) $target]
  if {$register_skew($clock) > $target} {
    lappend misses [format "%s register skew %.3f ns over %.2f ns" $clock $register_skew($clock) $target]
  }
}
if {[llength $offset_short] > 0} {
  lappend misses "[llength $offset_short] SRAM clocks less than $offset_floor ns ahead of their registers"
}
set verdict [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
set detail [expr {[llength $misses] == 0 ? "" : ", [join $misses {, }]"}]
puts [format "check %s: worst insertion %.3f ns on %s, limit %.1f ns%s %s" $check_name $worst $worst_clock \
  $limit $detail $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
