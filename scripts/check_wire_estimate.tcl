# Wire estimate against extraction

# Read the routed database that CHECK_ODB names
set corners slow
source flow/setup.tcl
set odb_file $::env(CHECK_ODB)
set wire_rc [expr {[info exists ::env(WIRE_RC)] ? $::env(WIRE_RC) : "flow/wire_rc.tcl"}]
set tag [expr {[info exists ::env(CHECK_TAG)] ? $::env(CHECK_TAG) : "wire_estimate"}]
set window 0.3
set limit 0.15
set warn 0.10
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set inputs [list $odb_file]
if {$wire_rc ne "platform"} {
  lappend inputs $wire_rc
}
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "check wire_estimate: FAIL, $file is missing"
    exit 1
  }
}
puts "check: reading $odb_file"
read_db $odb_file
set ::clock_tree_built 1

# Read the constraints and the wire values under test
# read_constraints is not used, because it loads the flow's own wire values, and the check must
# time exactly the file that WIRE_RC names (platform for the platform's setRC.tcl).
read_sdc flow/scarba_func.sdc
if {$wire_rc eq "platform"} {
  set wire_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
puts "check: estimate on $wire_rc"
source $wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set start [clock seconds]

# Find the routed signal nets and their half-perimeters
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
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
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  lappend routed [list [$net getName] $hpwl]
}
puts "check: [llength $routed] routed signal nets"

# Read every endpoint's setup slack
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Read each routed net's load, pins included
proc net_loads {} {
  set loads {}
  foreach entry $::routed {
    set net [get_nets -quiet [lindex $entry 0]]
    if {$net eq ""} {
      lappend loads ""
    } else {
      lappend loads [$net capacitance $::scene max]
    }
  }
  return $loads
}

# Time on the global-route estimate
estimate_parasitics -global_routing
set estimate_slacks [endpoint_slacks]
set estimate_loads [net_loads]
puts [format "check: estimate, %d endpoints, worst setup slack %.3f ns (%d s)" [dict size $estimate_slacks] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[clock seconds] - $start}]]

# Time on the extracted wires
# CHECK_SPEF reuses the flow's slow extraction of this same database instead of extracting again.
# The check cannot tell whether that file belongs to the database, so it names the file it read.
if {$spef_file ne ""} {
  puts "check: reading $spef_file"
  read_spef $spef_file
  set extraction $spef_file
} else {
  puts "check: extracting at slow"
  set extraction $build/${tag}_slow.spef
  extract_corner slow $extraction
}
set extracted_slacks [endpoint_slacks]
set extracted_loads [net_loads]
puts [format "check: extracted, %d endpoints, worst setup slack %.3f ns (%d s)" [dict size $extracted_slacks] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[clock seconds] - $start}]]

# Compare the endpoints near or below zero on either reading
set failures {}
set union {}
set unmatched 0
foreach name [lsort -unique [concat [dict keys $estimate_slacks] [dict keys $extracted_slacks]]] {
  if {![dict exists $estimate_slacks $name] || ![dict exists $extracted_slacks $name]} {
    incr unmatched
    continue
  }
  set estimate [dict get $estimate_slacks $name]
  set extracted [dict get $extracted_slacks $name]
  if {$estimate < $window || $extracted < $window} {
    lappend union [list $name $estimate $extracted [expr {$extracted - $estimate}]]
  }
}
if {$unmatched > 0} {
  lappend failures "$unmatched endpoints timed on one reading only"
}
if {[llength $union] == 0} {
  lappend failures "no endpoint below +$window ns on either reading"
}
set over_warn 0
set over_limit 0
foreach entry $union {
  set difference [expr {abs([lindex $entry 3])}]
  if {$difference > $warn} {
    incr over_warn
  }
  if {$difference > $limit} {
    incr over_limit
  }
}
set ranked [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}
}}} $union]
set report [open $build/reports/check_$tag.txt w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "Wire estimate against extraction, [file tail $odb_file], slow, functional setup"
say "estimate: $wire_rc"
say "extraction: $extraction"
say [format "union of endpoints below +%.2f ns: %d" $window [llength $union]]
if {[llength $ranked] > 0} {
  lassign [lindex $ranked 0] name estimate extracted difference
  say [format "largest difference: %+.3f ns at %s (estimate %.3f, extracted %.3f ns)" $difference $name $estimate $extracted]
}
say [format "endpoints differing by more than %.2f ns: %d" $warn $over_warn]
say [format "endpoints differing by more than %.2f ns: %d" $limit $over_limit]
say [format "%-70s %9s %9s %9s" endpoint estimate extracted difference]
foreach entry [lrange $ranked 0 19] {
  lassign $entry name estimate extracted difference
  say [format "%-70s %9.3f %9.3f %+9.3f" $name $estimate $extracted $difference]
}
if {$over_limit > 0} {
  lappend failures "$over_limit endpoints differ by more than $limit ns"
}

# Tabulate extracted against estimated load by half-perimeter
set classes {{0 50 "under 50 um"} {50 100 "50 to 100 um"} {100 200 "100 to 200 um"} {200 400 "200 to 400 um"}
  {400 800 "400 to 800 um"} {800 1e9 "over 800 um"}}
set ratios [dict create]
set sums [dict create]
foreach class $classes {
  dict set ratios [lindex $class 2] {}
  dict set sums [lindex $class 2] {0.0 0.0}
}
set unread 0
foreach entry $routed estimate $estimate_loads extracted $extracted_loads {
  if {$estimate eq "" || $extracted eq "" || $estimate <= 0.0} {
    incr unread
    continue
  }
  set hpwl [lindex $entry 1]
  foreach class $classes {
    lassign $class low high label
    if {$hpwl >= $low && $hpwl < $high} {
      dict lappend ratios $label [expr {$extracted / $estimate}]
      lassign [dict get $sums $label] estimate_sum extracted_sum
      dict set sums $label [list [expr {$estimate_sum + $estimate}] [expr {$extracted_sum + $extracted}]]
      break
    }
  }
}
if {$unread > 0} {
  lappend failures "$unread routed nets without a load on one reading"
}
say "extracted against estimated load, pins included"
say [format "%-16s %7s %14s %13s" half-perimeter nets "ratio of sums" "median ratio"]
foreach class $classes {
  set label [lindex $class 2]
  if {[llength [dict get $ratios $label]] == 0} {
    say [format "%-16s %7d %14s %13s" $label 0 - -]
    continue
  }
  set values [lsort -real [dict get $ratios $label]]
  set count [llength $values]
  set median [expr {$count % 2 ? [lindex $values [expr {$count / 2}]] :
    ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
  lassign [dict get $sums $label] estimate_sum extracted_sum
  say [format "%-16s %7d %14.3f %13.3f" $label $count [expr {$extracted_sum / $estimate_sum}] $median]
}

# Give the verdict
set seconds [expr {[clock seconds] - $start}]
if {[llength $failures] > 0} {
  say "check wire_estimate: [join $failures {, }] ($seconds s) FAIL"
  close $report
  exit 1
}
say [format "check wire_estimate: %d endpoints within %.2f ns (%d s) PASS" [llength $union] $limit $seconds]
close $report
