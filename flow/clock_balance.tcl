# Clock branch balancing
# Sourced by the tree stage after the tree builder, with the constraints read and the placement
# estimate in place. Every register sink of a clock belongs to one branch: the subtree behind a
# clock gate, or a subtree of the free tree that holds no gate and no macro. Each branch
# whose median arrival at slow lies more than half a buffer early of the latest branch of its clock
# gets a chain of sg13g2_buf_2 at its root, and each leaf still early gets buffers ahead of its
# driver, so that gated and free registers arrive together. The macros keep their early
# arrival, which sets their hold offset (doc/spec.rst, Clock trees).

# Find the driver cell of a net, or the empty string for a port
proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Mark every net from a sink up to the clock's root
proc balance_mark_up {iterm} {
  global balance_mixed
  set net [$iterm getNet]
  while {$net ne "NULL" && ![info exists balance_mixed($net)]} {
    set balance_mixed($net) 1
    set driver [balance_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the branch root of a register clock pin: a gate's output pin or the input of the highest
# buffer whose subtree is free of gates and macros. Balance buffers at a root are skipped, so that
# a root keeps its pin from round to round.
proc balance_root {iterm} {
  global balance_mixed
  set root $iterm
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [balance_driver $net]
    if {$driver ne "" && [string match clkbuf_balance_* [$driver getName]]} {
      while {$driver ne "" && [string match clkbuf_balance_* [$driver getName]]} {
        set driver [balance_driver [[$driver findITerm A] getNet]]
      }
      if {$driver ne "" && [string match *lgcp* [[$driver getMaster] getName]]} {
        return [$driver findITerm GCLK]
      }
      return $root
    }
    if {$driver eq ""} {
      return $root
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [$driver findITerm GCLK]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return $root
    }
    set input [$driver findITerm A]
    if {[info exists balance_mixed([$input getNet])]} {
      return $input
    }
    set root $input
    set net [$input getNet]
  }
  return $root
}

# Collect the branches of every clock
proc balance_branches {clock_names} {
  global balance_mixed balance_sinks
  array unset balance_mixed
  array unset balance_sinks
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      balance_mark_up [$inst findITerm A_CLK]
    } elseif {[string match *lgcp* [$master getName]]} {
      balance_mark_up [$inst findITerm CLK]
    }
  }
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set clock [lindex $clocks 0]
    if {[llength $clocks] != 1 || $clock ni $clock_names} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set root [balance_root $iterm]
    lappend balance_sinks($clock,$root) [get_property $pin arrival_max_rise]
  }
}

# Sort keys of the form clock,pin by the pin's cell and name
# The keys hold database handles, whose text follows memory addresses, so they are ordered by name
# to keep the buffers' names and the legalizer's input the same from run to run.
proc balance_sorted {keys} {
  set named {}
  foreach key $keys {
    lassign [split $key ,] clock root
    lappend named [list "$clock [[$root getInst] getName]/[[$root getMTerm] getName]" $key]
  }
  return [lmap entry [lsort -index 0 $named] {lindex $entry 1}]
}

# Median of a list
proc balance_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Insert a buffer at a root pin
# A gate's branch takes its buffers behind the gate's output, where they toggle only while the
# gate is enabled, and a free branch ahead of its first buffer.
proc balance_insert {root} {
  global block db balance_index
  set inst [$root getInst]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] clkbuf_balance_$balance_index]
  set net [odb::dbNet_create $block clknet_balance_$balance_index]
  incr balance_index
  $net setSigType CLOCK
  set old [$root getNet]
  $root disconnect
  if {[$root isOutputSignal]} {
    $root connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $old
  } else {
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $net
    $root connect $net
  }
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Remove the balance buffer next to a root pin
proc balance_remove {root} {
  set net [$root getNet]
  if {[$root isOutputSignal]} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_balance_* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return 0
    }
    set next [[$buffer findITerm X] getNet]
    $root disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $root connect $next
    return 1
  }
  set buffer [balance_driver $net]
  if {$buffer eq "" || ![string match clkbuf_balance_* [$buffer getName]]} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  $root disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $root connect $input
  return 1
}

# Move each root's median to its target by whole buffers
# The delay of a buffer follows the root's load, so each root's step is measured from the buffers
# it already has. A branch starts from a guess rounded down, a leaf from the nearest whole buffer.
proc balance_step {key median target guess {rounding 0.0} {largest 1000}} {
  global balance_first balance_count
  if {![info exists balance_first($key)]} {
    set balance_first($key) $median
    set balance_count($key) 0
  }
  set step $guess
  if {$balance_count($key) > 0} {
    set step [expr {max(0.03, ($median - $balance_first($key)) / $balance_count($key))}]
  }
  if {$balance_count($key) > 0} {
    set rounding 0.5
  }
  set change [expr {int(floor(($target - $median) / $step + $rounding))}]
  set change [expr {max($change, -$balance_count($key), -$largest)}]
  set change [expr {min($change, $largest)}]
  incr balance_count($key) $change
  return $change
}

# Apply a change of buffers to a root
proc balance_apply {root change} {
  for {set count 0} {$count < $change} {incr count} {
    balance_insert $root
  }
  for {set count 0} {$count < -$change} {incr count} {
    balance_remove $root
  }
  return [expr {abs($change)}]
}

# Collect the register leaves of every clock: the clock nets that drive registers from a buffer
proc balance_leaves {clock_names} {
  global balance_leaf
  array unset balance_leaf
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $clock_names} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [balance_driver [$iterm getNet]]
    if {$driver eq "" || [string match clkbuf_balance_* [$driver getName]]} {
      continue
    }
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      continue
    }
    lappend balance_leaf([lindex $clocks 0],[$driver findITerm A]) [get_property $pin arrival_max_rise]
  }
}

# Balance the branches of each clock, then lift early leaves
# Branches go to the latest branch median of their clock, then each leaf whose registers' mean
# arrival is more than a leaf tolerance early gets buffers ahead of its driver.
proc balance_clocks {clock_names guess rounds leaf_tolerance} {
  global balance_sinks balance_leaf balance_index
  set balance_index 0
  set targets [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    balance_branches $clock_names
    set changed 0
    foreach clock $clock_names {
      set medians [dict create]
      foreach key [balance_sorted [array names balance_sinks $clock,*]] {
        if {[llength $balance_sinks($key)] >= 4} {
          dict set medians $key [balance_median $balance_sinks($key)]
        }
      }
      if {![dict exists $targets $clock]} {
        dict set targets $clock [tcl::mathfunc::max {*}[dict values $medians]]
      }
      set target [dict get $targets $clock]
      set farthest 0.0
      dict for {key median} $medians {
        set farthest [expr {max($farthest, abs($target - $median))}]
        set change [balance_step $key $median $target $guess]
        incr changed [balance_apply [lindex [split $key ,] 1] $change]
      }
      puts [format "cts: balance round %d, %s: %d branches, target %.3f ns, farthest median %.3f ns from it" \
        $round $clock [dict size $medians] $target $farthest]
    }
    puts "cts: balance round $round changed $changed buffers"
    if {$changed == 0} {
      break
    }
    global_connect
    detailed_placement
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    balance_leaves $clock_names
    set changed 0
    set early 0
    foreach key [balance_sorted [array names balance_leaf]] {
      lassign [split $key ,] clock root
      set values $balance_leaf($key)
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set target [dict get $targets $clock]
      if {$mean > $target - $leaf_tolerance && ![info exists ::balance_count(leaf,$root)]} {
        continue
      }
      incr early
      set change [balance_step leaf,$root $mean $target $guess 0.5 2]
      incr changed [balance_apply $root $change]
    }
    puts "cts: leaf round $round, $early leaves early by over $leaf_tolerance ns, changed $changed buffers"
    if {$changed == 0} {
      break
    }
    global_connect
    detailed_placement
  }
  estimate_parasitics -placement

  # Check that no balance buffer stands ahead of a macro
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm A_CLK] getNet]
    while {$net ne "NULL"} {
      set driver [balance_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        break
      }
      if {[string match clkbuf_balance_* [$driver getName]]} {
        error "balance_clocks: [$driver getName] delays the clock of [$inst getName]"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_balance_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Write each branch's arrivals
proc balance_report {clock_names file_name} {
  global balance_sinks
  balance_branches $clock_names
  set file [open $file_name w]
  puts $file [format "%-10s %6s %8s %8s %8s  %s" clock sinks min median max root]
  foreach key [balance_sorted [array names balance_sinks]] {
    lassign [split $key ,] clock root
    set values [lsort -real $balance_sinks($key)]
    puts $file [format "%-10s %6d %8.3f %8.3f %8.3f  %s/%s" $clock [llength $values] [lindex $values 0] \
      [balance_median $values] [lindex $values end] [[$root getInst] getName] [[$root getMTerm] getName]]
  }
  close $file
}
