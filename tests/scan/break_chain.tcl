# Netlist copy with one broken chain link

lassign $argv netlist chain_list shadow_list chain mode output

set file [open $chain_list]
set flops [split [string trim [read $file]] "\n"]
close $file

# Read the chain positions that load an SRAM output
set file [open $shadow_list]
foreach line [split [string trim [read $file]] "\n"] {
  if {[regexp {^@([0-9a-f]+) 1$} $line -> index]} {
    set shadow([scan $index %x]) 1
  }
}
close $file

set file [open $netlist]
set text [read $file]
close $file

# Find the statement that places an instance
proc statement_range {text name} {
  set start [string first " $name " $text]
  if {$start < 0} {
    error "break: no instance $name"
  }
  return [list $start [string first ";" $text $start]]
}

# A gate break ties the B input of the chain's scan_out gate high, so that test_mode no longer holds it
set pin_pattern {\.%s\s*\(\s*(\\\S+ |[^\s()]+)\s*\)}
if {$mode eq "gate"} {
  set target scan_out_gate_$chain
  lassign [statement_range $text $target] start end
  set statement [string range $text $start $end]
  if {[regsub [format $pin_pattern B] $statement ".B(1'b1)" statement] != 1} {
    error "break: $target has no B pin"
  }
  set file [open $output w]
  puts -nonewline $file [string replace $text $start $end $statement]
  close $file
  puts "break: gate at $target, in $output"
  exit 0
}

# Take the first flop from the middle of the chain on that loads no SRAM output
# Such a flop loads known logic in capture, so a broken chain shows wrong bits, not only unknown ones.
set pin_pattern {\.%s\s*\(\s*(\\\S+ |[^\s()]+)\s*\)}
set middle [expr {[llength $flops] / 2}]
while {[info exists shadow([expr {$chain * 8192 + $middle + 1}])]} {
  incr middle
}
set target [lindex $flops $middle]
lassign [statement_range $text $target] start end
set statement [string range $text $start $end]

# Break the chosen flop
# A link break hands it the scan input of the flop before it, which drops that flop from the chain.
# An enable break ties its scan enable low.
switch -- $mode {
  link {
    set previous [lindex $flops [expr {$middle - 1}]]
    lassign [statement_range $text $previous] previous_start previous_end
    if {![regexp [format $pin_pattern SCD] [string range $text $previous_start $previous_end] -> net]} {
      error "break: $previous has no SCD"
    }
    set count [regsub [format $pin_pattern SCD] $statement ".SCD($net)" statement]
  }
  enable {
    set count [regsub [format $pin_pattern SCE] $statement ".SCE(1'b0)" statement]
  }
  default {
    error "break: unknown mode $mode"
  }
}
if {$count != 1} {
  error "break: $target has no pin to change"
}

set file [open $output w]
puts -nonewline $file [string replace $text $start $end $statement]
close $file
puts "break: $mode at $target, position [expr {$middle + 1}] of [llength $flops], in $output"
