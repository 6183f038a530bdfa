# Reset fanout trees

# Split a list of {iterm x y} into count groups of nearby sinks
# Each cut falls across the longer side of the group's bounding box, at the share of sinks that
# gives both halves their share of groups, so every group ends with at most the fanout limit.
proc split_sinks {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $items]) * $first_count / $count))}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Build a balanced buffer tree on a reset net
# repair_design buffers a net of a few thousand reset pins as a chain of up to ten sg13g2_buf_1,
# whose slews reach 1.7 ns on the routed wires and cost the recovery checks over 1 ns. This tree
# groups the sinks by place, at most eight to a buffer (the Liberty fanout limit), with
# sg13g2_buf_4 at the leaves and sg13g2_buf_8 above, each buffer at the centre of its group.
proc build_reset_tree {net_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "build_reset_tree: no net $net_name"
  }
  set fanout 8

  # Collect the sinks
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set sink_count [llength $items]
  if {$sink_count <= $fanout} {
    error "build_reset_tree: $net_name has only $sink_count sinks"
  }

  # Group and buffer each level up to a single root
  set level 0
  set buffers 0
  while {[llength $items] > 1} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set count [expr {([llength $items] + $fanout - 1) / $fanout}]
    set next {}
    set index 0
    foreach group [split_sinks $items $count] {
      set name "reset_tree_${net_name}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $group_net
      set x_sum 0
      set y_sum 0
      foreach item $group {
        lassign $item iterm x y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $group_net
        incr x_sum $x
        incr y_sum $y
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
  }
  [lindex $items 0 0] connect $net
  puts "reset tree: $net_name, $sink_count sinks, $buffers buffers in $level levels"
}
