# Stage report
set report_dir $build/reports
file mkdir $report_dir
set summary [open $report_dir/${stage}_summary.txt w]

# Time the bus clocks through their registers before the tree exists
# With ideal edges at ob_clk the bus would show a miss of about 5 ns that the layout does not have.
# This is left out of placement, where it crashes the timing-driven mode of global placement.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_propagated_clock [get_clocks {ob_clk_div ob_clk}]
}

# Report slack by path group
puts $summary "Timing in mode func, 5% derates ($stage), worst of the corners $corners"
if {[llength $corners] > 1} {
  puts $summary "The bus clocks ob_clk and ob_clk_div are judged by flow/timing.tcl, one corner a session."
}
puts $summary [format "%-16s %10s %12s %10s" group "WNS (ns)" "TNS (ns)" failing]
foreach group [lsort [sta::path_group_names]] {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-16s %10.3f %12.3f %10d" $group $worst $total $failing]
}
puts $summary [format "%-16s %10.3f %12.3f" all [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-16s %10.3f %12.3f" "hold, all" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Write the worst paths
set paths_file $report_dir/${stage}_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $paths_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $paths_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths_file

# Report utilization
# Utilization counts standard cells, decap and fill aside, over the core that macros and their
# halos leave.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo_side * $dbu, [$core xMin])}]
    set x1 [expr {min([$box xMax] + $halo_side * $dbu, [$core xMax])}]
    set y0 [expr {max([$box yMin] - $halo_edge * $dbu, [$core yMin])}]
    set y1 [expr {min([$box yMax] + $halo_edge * $dbu, [$core yMax])}]
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
# Report the slowest core data net against the transition limit
# Port nets are left out, because they carry the board's load and the constraints' limits.
set worst_transition 0.0
set worst_transition_pin ""
set over_transition 0
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $core_transition_limit} {
    incr over_transition
  }
  if {$slew > $worst_transition} {
    set worst_transition $slew
    set worst_transition_pin [get_full_name $pin]
  }
}
puts $summary ""
puts $summary [format "core data transition     %12.3f ns at %s, %d pins over %.2f ns" $worst_transition \
  $worst_transition_pin $over_transition $core_transition_limit]
puts $summary ""
puts $summary [format "core area                %12.0f um2" $core_area]
puts $summary [format "macros with halos        %12.0f um2" $macro_area]
puts $summary [format "standard cells           %12.0f um2 in %d cells" $cell_area $cell_count]
puts $summary [format "decap and fill           %12.0f um2" $spacer_area]
puts $summary [format "utilization              %12.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary

set file [open $report_dir/${stage}_summary.txt]
puts [read $file]
close $file
