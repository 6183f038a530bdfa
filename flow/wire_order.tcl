# Wire order of routed nets

# Read a routed wire as a list of shapes
# The router writes every segment, via and patch as a path of its own, with no junctions. Patch
# offsets are read from the raw wire data because the decoder's rectangle call takes output
# arguments that Tcl cannot pass.
proc wire_order_shapes {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      if {[$decoder getWireType] ne "ROUTED"} {
        error "wire type [$decoder getWireType]"
      }
      set layer [[$decoder getLayer] getName]
      set points {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {[llength $points] > 0 && $point ne [lindex $points end]} {
        lappend shapes [list segment $layer [lindex $points end] $point]
      }
      lappend points $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend shapes [list via [$via getName] {*}[lindex $points end] $layer]
      if {$layer eq [[$via getBottomLayer] getName]} {
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$via getBottomLayer] getName]
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches offsets]
      lappend shapes [list patch $layer {*}[lindex $points end] {*}$offsets]
    } elseif {$op != $odb::dbWireDecoder_ITERM} {
      error "wire opcode $op"
    }
  }
  return $shapes
}

# Compare shapes regardless of path direction
proc wire_order_key {shapes} {
  set keys {}
  foreach shape $shapes {
    switch [lindex $shape 0] {
      segment {
        lappend keys [list segment [lindex $shape 1] {*}[lsort [lrange $shape 2 3]]]
      }
      via {
        lappend keys [lrange $shape 0 3]
      }
      default {
        lappend keys $shape
      }
    }
  }
  return [lsort $keys]
}

# Write shapes back in the router's form, one path each
proc restore_router_wire {wire shapes original} {
  set tech [[[$wire getBlock] getDb] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes {
    switch [lindex $shape 0] {
      segment {
        lassign $shape kind layer start end
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint {*}$start
        $encoder addPoint {*}$end
      }
      via {
        lassign $shape kind name x y layer
        set via [$tech findVia $name]
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      patch {
        lassign $shape kind layer x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
  set restored {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend restored [$wire getOpcode $index] [$wire getData $index]
  }
  if {$restored ne $original} {
    puts "wire order: restored wire of [[$wire getNet] getName] differs from the router's encoding"
  }
}

# Re-encode a routed net as one tree that starts at its driver pin
# The extraction orders every wire that is not marked as ordered, and that ordering splits a few
# router wires into separate trees although the shapes touch. This writes the same shapes as a
# tree with junctions and marks the net as ordered, so the extraction takes the wire as it is.
# A patch is written as a branch at its own point. A joint that no junction can carry, a segment
# end in the middle of another segment or two vias on one pin, is written as a short path.
proc reorder_net_wire {net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    error "[$net getName] has no wire"
  }
  set shapes [wire_order_shapes $wire]

  # Collect nodes and edges
  array set edges_at {}
  set edges {}
  set nodes {}
  set segments {}
  set patches {}
  foreach shape $shapes {
    switch [lindex $shape 0] {
      segment {
        lassign $shape kind layer start end
        lassign $start x1 y1
        lassign $end x2 y2
        set from "$layer $x1 $y1"
        set to "$layer $x2 $y2"
        lappend segments [list $layer $x1 $y1 $x2 $y2]
        lappend edges_at($from) [llength $edges]
        lappend edges_at($to) [llength $edges]
        lappend edges [list segment $from $to ""]
      }
      via {
        lassign $shape kind name x y
        set via [$tech findVia $name]
        set from "[[$via getBottomLayer] getName] $x $y"
        set to "[[$via getTopLayer] getName] $x $y"
        lappend edges_at($from) [llength $edges]
        lappend edges_at($to) [llength $edges]
        lappend edges [list via $from $to $via]
      }
      patch {
        lappend patches [lrange $shape 1 end]
      }
    }
  }
  set nodes [lsort -unique [array names edges_at]]

  # Join a node that lies inside another segment to its nearer end
  foreach node $nodes {
    lassign $node layer x y
    foreach segment $segments {
      lassign $segment segment_layer x1 y1 x2 y2
      if {$segment_layer ne $layer || ($x == $x1 && $y == $y1) || ($x == $x2 && $y == $y2)} {
        continue
      }
      if {$x < min($x1, $x2) || $x > max($x1, $x2) || $y < min($y1, $y2) || $y > max($y1, $y2)} {
        continue
      }
      if {abs($x - $x1) + abs($y - $y1) <= abs($x - $x2) + abs($y - $y2)} {
        set end "$layer $x1 $y1"
      } else {
        set end "$layer $x2 $y2"
      }
      lappend edges_at($node) [llength $edges]
      lappend edges_at($end) [llength $edges]
      lappend edges [list short $end $node ""]
    }
  }

  # Find the nodes on each pin and join the nodes of one pin
  array set pin_of {}
  set driver ""
  foreach iterm [$net getITerms] {
    set pin_nodes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer rect
      foreach node $nodes {
        lassign $node layer x y
        if {$layer eq [$pin_layer getName] && $x >= [$rect xMin] && $x <= [$rect xMax]
            && $y >= [$rect yMin] && $y <= [$rect yMax] && ![info exists pin_of($node)]} {
          set pin_of($node) $iterm
          lappend pin_nodes $node
        }
      }
    }
    if {[llength $pin_nodes] == 0} {
      error "[$net getName]: no wire reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    for {set index 1} {$index < [llength $pin_nodes]} {incr index} {
      set from [lindex $pin_nodes [expr {$index - 1}]]
      set to [lindex $pin_nodes $index]
      lappend edges_at($from) [llength $edges]
      lappend edges_at($to) [llength $edges]
      lappend edges [list short $from $to ""]
    }
    if {[$iterm isOutputSignal]} {
      set driver [lindex $pin_nodes 0]
    }
  }
  if {$driver eq ""} {
    error "[$net getName] has no driver pin"
  }

  # Keep the raw wire to restore it on a failed check
  set original {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend original [$wire getOpcode $index] [$wire getData $index]
  }

  # Write the tree, depth first from the driver
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set junction {}
  array set used {}
  array set attached {}
  set pending {}
  lassign $driver layer x y
  $encoder newPath [$tech findLayer $layer] ROUTED
  set junction($driver) [$encoder addPoint $x $y]
  set node $driver
  while {1} {
    if {[info exists pin_of($node)] && ![info exists attached($pin_of($node))]} {
      $encoder addITerm $pin_of($node)
      set attached($pin_of($node)) 1
    }

    # Continue the path along a shape, keep the other edges for later
    set next ""
    foreach index $edges_at($node) {
      if {[info exists used($index)]} {
        continue
      }
      if {$next eq "" && [lindex $edges $index 0] ne "short"} {
        set next $index
      } else {
        lappend pending [list $node $index]
      }
    }
    if {$next ne ""} {
      lassign [lindex $edges $next] kind from to via
      set used($next) 1
      set other [expr {$from eq $node ? $to : $from}]
      lassign $other layer x y
      if {$kind eq "via"} {
        set id [$encoder addTechVia $via]
      } else {
        set id [$encoder addPoint $x $y]
      }
      if {[info exists junction($other)]} {
        set node ""
      } else {
        set junction($other) $id
        set node $other
        continue
      }
    }

    # Start a branch or a short path at a node already written
    set node ""
    while {$node eq "" && [llength $pending] > 0} {
      set pending [lassign $pending item]
      lassign $item start index
      if {[info exists used($index)]} {
        continue
      }
      set used($index) 1
      lassign [lindex $edges $index] kind from to via
      set other [expr {$from eq $start ? $to : $from}]
      lassign $other layer x y
      if {$kind eq "short"} {
        if {[info exists junction($other)]} {
          continue
        }
        $encoder newPathShort $junction($start) [$tech findLayer $layer] ROUTED
        set junction($other) [$encoder addPoint $x $y]
      } else {
        $encoder newPath $junction($start) ROUTED
        if {$kind eq "via"} {
          set id [$encoder addTechVia $via]
        } else {
          set id [$encoder addPoint $x $y]
        }
        if {[info exists junction($other)]} {
          continue
        }
        set junction($other) $id
      }
      set node $other
    }
    if {$node eq ""} {
      break
    }
  }

  # Add each patch as a branch at its point
  set problem ""
  foreach patch $patches {
    lassign $patch layer x y dx1 dy1 dx2 dy2
    set node "$layer $x $y"
    if {![info exists junction($node)]} {
      set problem "patch at $layer $x $y has no wire point"
      break
    }
    $encoder newPath $junction($node) ROUTED
    $encoder addRect $dx1 $dy1 $dx2 $dy2
  }
  $encoder end

  # Check the new wire before it replaces the old one
  if {$problem ne ""} {
  } elseif {[array size used] != [llength $edges]} {
    set problem "[expr {[llength $edges] - [array size used]}] shapes not reached from the driver"
  } elseif {[wire_order_key [wire_order_shapes $wire]] ne [wire_order_key $shapes]} {
    set problem "shapes differ after re-encoding"
  } elseif {[array size attached] != [llength [$net getITerms]]} {
    set problem "[array size attached] of [llength [$net getITerms]] pins attached"
  } else {
    set roots 0
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      if {![odb::dbWirePath_is_branch_get $path] && ![odb::dbWirePath_is_short_get $path]} {
        incr roots
      }
    }
    if {$roots != 1} {
      set problem "$roots trees"
    }
  }
  if {$problem ne ""} {
    restore_router_wire $wire $shapes $original
    error "[$net getName]: $problem, wire restored"
  }
  $net setWireOrdered 1
  return [llength $shapes]
}

# Re-encode the named nets
proc reorder_split_nets {net_names} {
  set block [ord::get_db_block]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      error "net $name not found"
    }
    set count [reorder_net_wire $net]
    puts "wire order: $name re-encoded as one tree from its driver, $count shapes kept"
  }
}
