# Wire lengths of a routed database as the estimator sees them

# Read the database that DUMP_ODB names
set corners slow
source flow/setup.tcl
set odb_file $::env(DUMP_ODB)
set dump_dir $::env(DUMP_DIR)
if {![file exists $odb_file]} {
  puts "dump: FAIL, $odb_file is missing"
  exit 1
}
file mkdir $dump_dir
puts "dump: reading $odb_file"
read_db $odb_file
set ::clock_tree_built 1

# Read the constraints alone
# read_constraints would also load flow/wire_rc.tcl, which this script must not depend on.
read_sdc flow/scarba_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write each net's class, pin count and half-perimeter
set table [open $dump_dir/nets.tsv w]
puts $table "net\ttype\tpins\thpwl_um"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set hpwl 0.0
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  }
  puts $table [format "%s\t%s\t%d\t%.3f" [$net getName] [string tolower $type] $pins $hpwl]
}
close $table

# Clear every layer and via
# Each probe below then sets one unit value, so that a net's total in the probe's SPEF is its
# length in um on that layer (1 fF/um) or its count of that via (1 kOhm each).
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set vias {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
proc clear_rc {} {
  foreach layer $::layers {
    set_layer_rc -layer $layer -resistance 0.0 -capacitance 0.0
  }
  foreach via $::vias {
    set_layer_rc -via $via -resistance 0.0
  }
  set_wire_rc -signal -resistance 0.0 -capacitance 0.0
  set_wire_rc -clock -resistance 0.0 -capacitance 0.0
}

# Estimate into a SPEF file, and stop when none is written
proc probe {mode name} {
  set spef $::dump_dir/$name.spef
  file delete $spef
  estimate_parasitics -$mode -spef_file $spef
  if {![file exists $spef]} {
    puts "dump: FAIL, the $mode estimate wrote no $spef"
    exit 1
  }
  puts "dump: $name written"
}

# Probe the placement estimate of signal nets
clear_rc
set_wire_rc -signal -resistance 0.0 -capacitance 1e-3
probe placement steiner_signal

# Probe the global-route estimate layer by layer
foreach layer $layers {
  clear_rc
  set_layer_rc -layer $layer -resistance 0.0 -capacitance 1e-3
  probe global_routing length_$layer
}
foreach via $vias {
  clear_rc
  set_layer_rc -via $via -resistance 1.0
  probe global_routing count_$via
}

# Probe the placement estimate of clock nets
# A placement estimate with no signal capacitance writes no SPEF, so this probe keeps 1 fF/um on
# signal nets and puts 2 fF/um on clock nets. A clock net's length is then half its difference to
# the signal probe.
clear_rc
set_wire_rc -signal -resistance 0.0 -capacitance 1e-3
set_wire_rc -clock -resistance 0.0 -capacitance 2e-3
probe placement steiner_clock

puts "dump: done"
