# Clock insertion and port register skew check
source flow/setup.tcl

# Read the database that CHECK_ODB names
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check clock_tree: FAIL, $odb_file is missing"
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
  puts "check: extracting parasitics from the routed wires with the flow's rules"
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  # Write the extraction out and read it back, because the timer is left unannotated by
  # extract_parasitics alone in this OpenROAD version.
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  set status [catch {read_spef $spef_file} message]
  file delete $spef_file
  if {$status} {
    puts "check clock_tree: FAIL, the extracted parasitics do not read back: $message"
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
  puts "check clock_tree: FAIL, no parasitic annotation report"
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
set pads {core_clk u_pad_core_clk rd_clk u_pad_rd_clk spi_clk u_pad_spi_sck ob_clk_div u_pad_core_clk}
dict for {clock pad} $pads {
  set arrivals($clock) {}
  set origin($clock) [get_property [get_pins $pad/pad] arrival_max_rise]
}
set bare_sinks 0
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[info exists arrivals($name)]} {
      set insertion [expr {[get_property $pin arrival_max_rise] - $origin($name)}]
      dict set arrivals($name) [get_full_name $pin] $insertion
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1 || [info exists unannotated([get_full_name $driver])]} {
        incr bare_sinks
      }
    }
  }
}
if {$bare_sinks > 0} {
  puts "check clock_tree: FAIL, $bare_sinks clock sinks sit on nets without parasitics or with no single driver"
  exit 1
}

# Find the registers on port paths of each clock
# Registers of another clock behind a port are crossings through synchronizers, not port timing.
set port_groups {
  rd_clk {rd_data[*] rd_lock rd_defect rd_gate rd_acq rd_sector}
  ob_clk_div {ob_data[*] ob_clk}
  spi_clk {spi_mosi spi_csn spi_miso}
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
    puts "check clock_tree: FAIL, clock $clock reaches no register or macro"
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

  # Spread the port registers about their mean
  if {![info exists port_pins($clock)]} {
    continue
  }
  set port_values {}
  foreach pin $port_pins($clock) {
    lappend port_values [dict get $arrivals($clock) $pin]
  }
  if {[llength $port_values] == 0} {
    puts "check clock_tree: FAIL, found no port registers on $clock"
    exit 1
  }
  set mean [expr {[::tcl::mathop::+ {*}$port_values] / double([llength $port_values])}]
  set spread [expr {max([tcl::mathfunc::max {*}$port_values] - $mean, $mean - [tcl::mathfunc::min {*}$port_values])}]
  puts [format "check: %-10s port registers %d, mean insertion %.3f ns, spread %.3f ns from the mean" \
    $clock [llength $port_values] $mean $spread]
}

# Check the insertion limit
# Arrivals are the late ones at the slow corner, with the 5% derate of the constraints.
set limit 3.5
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "check clock_tree: worst insertion %.3f ns on %s, limit %.1f ns %s" $worst $worst_clock $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
