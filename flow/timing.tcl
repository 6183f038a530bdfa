# Timing of one stage at one corner
# Forwarded and divided clocks are judged with one corner loaded, because with several the bus
# clocks take the slow corner's latency at the fast one too.
set corners $::env(TIMING_CORNER)
source flow/setup.tcl
set stage $::env(TIMING_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints

# Estimate or extract the wires
# TIMING_PARASITICS=global_route times any stage on the global router's estimate, so that the
# stages can be compared on one parasitic model.
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : ""}]
if {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
} elseif {$stage in {route eco final}} {
  # The wires are read back from the SPEF, since the timer is not annotated by the extraction alone.
  extract_corner $corners $build/${stage}_${corners}.spef
} else {
  estimate_parasitics -placement
}

# Report slack by path group
set report_name ${stage}_${corners}_[file rootname [file tail $::env(SDC_FILE)]]
if {$parasitics ne ""} {
  append report_name _$parasitics
}
set report [open $build/reports/$report_name.txt w]
puts $report "Timing of $stage at $corners, [file tail $::env(SDC_FILE)], 5% derates[expr {$parasitics ne "" ? ", $parasitics estimate" : ""}]"
puts $report [format "%-16s %10s %10s %10s %10s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach group [lsort [sta::path_group_names]] {
  set figures {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    if {$worst eq ""} {
      lappend figures - -
    } else {
      lappend figures [format %.3f $worst] [format %.3f $total]
    }
  }
  puts $report [format "%-16s %10s %10s %10s %10s" $group {*}$figures]
}
close $report
set file [open $build/reports/$report_name.txt]
puts [read $file]
close $file
