# Scan chain trace of a netlist

lassign $argv netlist output_dir
set chain_count 4

puts "trace: reading $netlist"
set file [open $netlist]
set text [read $file]
close $file

# Index every instance by name, and every driven net by its driver
# A net name is an escaped identifier up to the next space, or a plain one with its bit select.
set instance_pattern {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$}
set pin_pattern {\.([A-Za-z_]\w*)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)}
set output_pins {Q Q_N X Y p2c GCLK L_HI L_LO}
set flop_count 0
set plain_flops {}
foreach statement [split $text ";"] {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
    set driver($left) [list assign $right]
    continue
  }
  if {![regexp $instance_pattern $statement -> master name pins]} {
    continue
  }
  if {$master in {module input output inout wire}} {
    continue
  }
  set instance_master($name) $master
  foreach {-> pin net} [regexp -all -inline $pin_pattern $pins] {
    if {$net eq ""} {
      continue
    }
    set connection($name,$pin) $net
    if {$pin in $output_pins} {
      set driver($net) [list $name $pin]
    }
  }
  if {[string match sg13g2_sdf* $master]} {
    incr flop_count
    set on_chain($name) 0
  } elseif {[string match sg13g2_df* $master] && ![string match spare_* $name]} {
    # Spare flops stay off the chains: their inputs are tied until an ECO uses them
    lappend plain_flops $name
  }

  # Mark each macro output bit
  if {[string match RM_* $master] && [regexp {\.A_DOUT\s*\(\s*\{([^\}]*)\}} $pins -> bits]} {
    foreach net [regexp -all -inline {\\\S+|[^\s,]+} $bits] {
      set driver($net) [list $name A_DOUT]
    }
  }
}
puts "trace: $flop_count scan flops in [array size instance_master] instances"

# Follow a net back through buffers and assigns to the pin that drives it
proc source_of {net} {
  global driver instance_master connection
  while {[info exists driver($net)]} {
    lassign $driver($net) name pin
    if {$name eq "assign"} {
      set net $pin
    } elseif {[string match sg13g2_buf_* $instance_master($name)] && [info exists connection($name,A)]} {
      set net $connection($name,A)
    } else {
      return "$name $pin"
    }
  }
  return "undriven $net"
}

# Follow the chain from each scan_out pad back to its scan_in pad
# Buffers, delay cells and lockup latches pass the chain on without a shift stage, an inverter or a
# QN output flips its polarity, and any other driver breaks the chain.
set failures 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad u_pad_scan_out_$chain
  if {![info exists connection($pad,c2p)]} {
    puts "trace: FAIL chain $chain has no pad $pad"
    set chain_flops($chain) {}
    incr failures
    continue
  }
  set net $connection($pad,c2p)
  set flops {}
  set inverted 0
  set lockups 0
  set end ""
  while {$end eq ""} {
    if {![info exists driver($net)]} {
      set end "undriven net $net"
      break
    }
    lassign $driver($net) name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    set master $instance_master($name)
    switch -glob -- $master {
      sg13g2_sdf* {
        if {[lindex $flops end] eq $name || $on_chain($name)} {
          set end "loop at $name"
          break
        }
        lappend flops $name
        set on_chain($name) 1
        if {$pin eq "Q_N"} {
          set inverted [expr {!$inverted}]
        }
        set next_pin SCD
      }
      sg13g2_buf_* - sg13g2_dlygate* {
        set next_pin A
      }
      sg13g2_and2_* {
        # The gate that holds scan_out low in functional mode passes the chain only from test_mode
        set held [expr {[info exists connection($name,B)] ? [source_of $connection($name,B)] : "open"}]
        if {$held ne "u_pad_test_mode p2c"} {
          set end "gate $name held by $held, not by test_mode"
          break
        }
        set next_pin A
      }
      sg13g2_dll* {
        incr lockups
        set next_pin D
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set next_pin A
      }
      sg13g2_IOPadIn {
        if {$connection($name,pad) eq "scan_in\[$chain\]"} {
          set end ok
        } else {
          set end "pad $name on $connection($name,pad)"
        }
        break
      }
      default {
        set end "$master $name"
        break
      }
    }
    if {![info exists connection($name,$next_pin)]} {
      set end "open pin $name/$next_pin"
      break
    }
    set net $connection($name,$next_pin)
  }

  # Write the chain from scan_in to scan_out
  set length [llength $flops]
  set flops [lreverse $flops]
  set chain_flops($chain) $flops
  set file [open $output_dir/chain_$chain.txt w]
  puts $file [join $flops "\n"]
  close $file
  if {$end ne "ok"} {
    puts "trace: FAIL chain $chain breaks $length flops before scan_out\[$chain\], at $end"
    incr failures
  } else {
    puts "trace: chain $chain runs scan_in\[$chain\] to scan_out\[$chain\] through $length flops\
      and $lockups lockup latches, [expr {$inverted ? "inverted" : "not inverted"}], last [lindex $flops end]"
  }
  lappend lengths "+length_$chain=$length +inverted_$chain=$inverted"
}

# Check that every scan flop sits on a chain
set off_chain {}
foreach name [array names on_chain] {
  if {!$on_chain($name)} {
    lappend off_chain $name
  }
}
if {[llength $off_chain] > 0} {
  puts "trace: FAIL [llength $off_chain] scan flops on no chain, first [lindex [lsort $off_chain] 0]"
  incr failures
}
if {[llength $plain_flops] > 0} {
  puts "trace: FAIL [llength $plain_flops] flops without scan, first [lindex [lsort $plain_flops] 0]"
  incr failures
}

# List the flops that load a macro output, straight or through buffers
# Their captured value is the SRAM's read data, which a tester does not know, so the bench counts
# them apart. Each line gives the chain and the position from scan_in, in the form $readmemb takes.
set shadow_count 0
set file [open $output_dir/sram_shadow.mem w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach name $chain_flops($chain) {
    incr position
    set net [expr {[info exists connection($name,D)] ? $connection($name,D) : ""}]
    while {[info exists driver($net)]} {
      lassign $driver($net) source pin
      if {$source eq "assign"} {
        set net $pin
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $instance_master($source)]} {
        set net $connection($source,A)
      } else {
        break
      }
    }
    if {[info exists driver($net)] && [lindex $driver($net) 1] eq "A_DOUT"} {
      puts $file [format "@%x 1" [expr {$chain * 8192 + $position}]]
      incr shadow_count
    }
  }
}
close $file
puts "trace: $shadow_count scan flops load an SRAM output"

set file [open $output_dir/chains.args w]
puts $file [join $lengths "\n"]
close $file
if {$failures > 0} {
  puts "trace: FAIL $failures chain problem(s)"
  exit 1
}
puts "trace: every one of $flop_count scan flops is on a chain"
