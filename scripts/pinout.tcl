# Pinout of the chip
set db_file $::env(PINOUT_DB)
puts "pinout: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Find the side of each pad cell from its nearest die edge
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edges [list [list south $y] [list east [expr {$die_width - $x}]] [list north [expr {$die_height - $y}]] \
    [list west $x]]
  set side [lindex [lsort -real -index 1 $edges] 0 0]
  lappend pads [list $inst $side $x $y]
}
puts "pinout: [llength $pads] pad cells"

# Number the pads counter-clockwise from the west end of the south side
set ordered {}
foreach {side key order} {south 2 -increasing east 3 -increasing north 2 -decreasing west 3 -decreasing} {
  set on_side {}
  foreach pad $pads {
    if {[lindex $pad 1] eq $side} {
      lappend on_side $pad
    }
  }
  set on_side [lsort -real -index $key $order $on_side]
  lappend ordered {*}$on_side
  set placed($side) [lmap pad $on_side {[lindex $pad 0] getName}]
}

# Check the order of each side against the chip top
# The top lists west and east from north to south, and north and south from west to east, so the
# numbering runs against it on the east and north sides.
set top_file [open rtl/scarba_chip.sv]
set side ""
array set listed {west {} north {} east {} south {}}
while {[gets $top_file line] >= 0} {
  if {[regexp {//\s*(West|North|East|South) side pads} $line -> name]} {
    set side [string tolower $name]
  } elseif {$side ne "" && [regexp {^\s*(?:\(\*[^*]*\*\)\s*)?sg13g2_IOPad\w+\s+(u_pad_\w+)} $line -> pad]} {
    lappend listed($side) $pad
  }
}
close $top_file
foreach side {east north} {
  set placed($side) [lreverse $placed($side)]
}
foreach side {south east north west} {
  if {$placed($side) ne $listed($side)} {
    error "pinout: the $side side holds $placed($side) but rtl/scarba_chip.sv lists $listed($side)"
  }
}
puts "pinout: the pads of every side stand in the order of rtl/scarba_chip.sv"

# Describe each pad from its cell, its bond pad and the net on the bond pad
# The bond pad is the instance that place_bondpad named after the pad cell. Its net must be the
# port of the same name, and that port must have a pin on the bond pad's TopMetal2.
set rows {}
set bond_boxes {}
set number 0
foreach pad $ordered {
  lassign $pad inst side
  incr number
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    error "pinout: pad $name has no bond pad IO_BOND_$name"
  }
  set signal [iterm_net $bond pad]
  set bterm [$block findBTerm $signal]
  if {$signal eq "" || $bterm eq "NULL"} {
    error "pinout: bond pad of $name is on net '$signal', which is no port"
  }
  set bond_box [$bond getBBox]
  set pin_found 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box xMin] == [$bond_box xMin]
          && [$box yMin] == [$bond_box yMin] && [$box xMax] == [$bond_box xMax] && [$box yMax] == [$bond_box yMax]} {
        set pin_found 1
      }
    }
  }
  if {!$pin_found} {
    error "pinout: port $signal has no TopMetal2 pin on the bond pad of $name"
  }

  # Take direction and drive from the cell, and check them against the port and the core-side net
  set port_type [$bterm getIoType]
  set signal_type [$bterm getSigType]
  if {[regexp {^sg13g2_IOPad(Vdd|IOVdd)$} $master]} {
    set direction power
    set drive n/a
    set expected_type POWER
  } elseif {[regexp {^sg13g2_IOPad(Vss|IOVss)$} $master]} {
    set direction ground
    set drive n/a
    set expected_type GROUND
  } elseif {$master eq "sg13g2_IOPadIn"} {
    set direction input
    set drive n/a
    set expected_type INPUT
    set core_pin p2c
  } elseif {[regexp {^sg13g2_IOPadOut(\d+)mA$} $master -> current]} {
    set direction output
    set drive "$current mA"
    set expected_type OUTPUT
    set core_pin c2p
  } else {
    error "pinout: $name is a $master, which this table does not describe"
  }
  if {$direction in {power ground}} {
    if {$signal_type ne $expected_type} {
      error "pinout: $name is a $master but its bond pad is on $signal ($signal_type)"
    }
  } else {
    if {$port_type ne $expected_type || [iterm_net $inst pad] ne $signal} {
      error "pinout: $name is a $master but port $signal is $port_type on net [iterm_net $inst pad]"
    }
    if {[iterm_net $inst $core_pin] eq ""} {
      error "pinout: $name has nothing on its core pin $core_pin"
    }
  }

  # Take the supply domain from the supply nets
  if {$signal in {VDD VSS}} {
    set domain VDD/VSS
  } else {
    set domain [iterm_net $inst iovdd]/[iterm_net $inst iovss]
    if {$domain ne "IOVDD/IOVSS"} {
      error "pinout: $name has its I/O supply pins on $domain"
    }
  }

  set centre_x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]]
  set centre_y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]
  lappend rows [list $number $signal $direction $side $master $drive $domain \
    [format %.1f $centre_x] [format %.1f $centre_y]]
  lappend bond_boxes [list $number $signal $side [$inst getBBox] $bond_box]
}

# Count pads by kind
set signal_count 0
array set supply_count {VDD 0 VSS 0 IOVDD 0 IOVSS 0}
foreach row $rows {
  set signal [lindex $row 1]
  if {[info exists supply_count($signal)]} {
    incr supply_count($signal)
  } else {
    incr signal_count
  }
}
puts "pinout: $number pads, $signal_count signals, supplies VDD $supply_count(VDD) VSS $supply_count(VSS)\
  IOVDD $supply_count(IOVDD) IOVSS $supply_count(IOVSS)"

# Measure the bond pads and their pitch on each side
set bond_master [[$block findInst IO_BOND_[[lindex $ordered 0 0] getName]] getMaster]
set bond_width [um [$bond_master getWidth]]
set bond_height [um [$bond_master getHeight]]
set pitch_text {}
foreach side {south east north west} {
  set centres {}
  foreach row $rows {
    if {[lindex $row 3] eq $side} {
      lappend centres [lindex $row [expr {$side in {south north} ? 7 : 8}]]
    }
  }
  set centres [lsort -real $centres]
  set pitch ""
  for {set i 1} {$i < [llength $centres]} {incr i} {
    set step [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    if {$pitch eq "" || $step < $pitch} {
      set pitch $step
    }
  }
  lappend pitch_text "[format %.1f $pitch] um on the $side side ([llength $centres] pads)"
}
set first_bond [lindex $bond_boxes 0 4]
set bond_inset [um [$first_bond yMin]]

# Build the document
set table_header {pad signal direction side "pad cell" drive "supply domain" "bond pad x (um)" "bond pad y (um)"}
set widths {}
foreach title $table_header {
  lappend widths [string length $title]
}
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
proc table_line {cells widths} {
  set parts [lmap cell $cells width $widths {format %-${width}s $cell}]
  return [string trimright [join $parts "  "]]
}
set border [join [lmap width $widths {string repeat = $width}] "  "]

# Wrap a paragraph at 100 columns
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return $lines
}

set lines {}
lappend lines ".. Generated by scripts/pinout.tcl (make pinout) from [file tail $db_file]. Do not edit by hand."
lappend lines ""
lappend lines "Pinout"
lappend lines "======"
lappend lines ""
lappend lines {*}[paragraph [format "The die of %s is %.1f x %.1f um and carries %d pads: %d signal pads,\
  %d core supply pads and %d I/O supply pads. Pads are numbered counter-clockwise from the west end of the\
  south side, 1 to %d. The numbers run west to east along the south side, south to north along the east\
  side, east to west along the north side and north to south along the west side. Every coordinate is in\
  micrometres from the lower left corner of the die. Run make pinout-check to compare this page with the\
  database." [$block getName] $die_width $die_height $number \
  $signal_count [expr {$supply_count(VDD) + $supply_count(VSS)}] \
  [expr {$supply_count(IOVDD) + $supply_count(IOVSS)}] $number]]
lappend lines ""
lappend lines ".. image:: pinout.png"
lappend lines "   :width: 600"
lappend lines ""
lappend lines "Bond pads"
lappend lines "---------"
lappend lines ""
lappend lines {*}[paragraph [format "Each pad cell has its own bond pad ([$bond_master getName]) of %.1f x %.1f\
  um outside it, whose outer edge lies %.1f um inside the die edge. The bond pad carries the port's pin on\
  TopMetal2. The bond pad pitch is %s and %s." $bond_width $bond_height $bond_inset \
  [join [lrange $pitch_text 0 end-1] ", "] [lindex $pitch_text end]]]
lappend lines ""
lappend lines "Supplies"
lappend lines "--------"
lappend lines ""
lappend lines {*}[paragraph "The core has its own supply pair. Every signal pad drives and receives at the\
  I/O supply, and its core side runs at the core supply."]
lappend lines ""
set supply_rows [list {domain nominal "supply pads" "ground pads"} \
  [list core "1.2 V" "$supply_count(VDD) x VDD (sg13g2_IOPadVdd)" "$supply_count(VSS) x VSS (sg13g2_IOPadVss)"] \
  [list I/O "3.3 V" "$supply_count(IOVDD) x IOVDD (sg13g2_IOPadIOVdd)" \
    "$supply_count(IOVSS) x IOVSS (sg13g2_IOPadIOVss)"]]
set supply_widths {0 0 0 0}
foreach row $supply_rows {
  set supply_widths [lmap width $supply_widths cell $row {expr {max($width, [string length $cell])}}]
}
set supply_border [join [lmap width $supply_widths {string repeat = $width}] "  "]
lappend lines $supply_border [table_line [lindex $supply_rows 0] $supply_widths] $supply_border
foreach row [lrange $supply_rows 1 end] {
  lappend lines [table_line $row $supply_widths]
}
lappend lines $supply_border
lappend lines ""
lappend lines "Pads"
lappend lines "----"
lappend lines ""
lappend lines $border
lappend lines [table_line $table_header $widths]
lappend lines $border
foreach row $rows {
  lappend lines [table_line $row $widths]
}
lappend lines $border

# Compare a table with the database, line by line and pad by pad
# With PINOUT_CHECK set the script writes nothing. Every line but the first must match.
if {[info exists ::env(PINOUT_CHECK)] && $::env(PINOUT_CHECK) ne ""} {
  set check_file $::env(PINOUT_CHECK)
  puts "pinout: comparing $check_file with $db_file"
  set file [open $check_file]
  set found [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set differences 0
  set count [expr {max([llength $lines], [llength $found])}]
  for {set i 1} {$i < $count} {incr i} {
    set expected [lindex $lines $i]
    set actual [lindex $found $i]
    if {$expected eq $actual} {
      continue
    }
    incr differences
    if {[regexp {^(\d+)\s} $expected -> pad]} {
      puts "pinout: pad $pad differs"
    } else {
      puts "pinout: line [expr {$i + 1}] differs"
    }
    puts "  table:    $actual"
    puts "  database: $expected"
  }
  if {$differences > 0} {
    puts "pinout: FAIL $differences lines of $check_file differ from $db_file"
    exit 1
  }
  puts "pinout: PASS all $number pads of $check_file match $db_file"
  exit 0
}

# Write the table
set rst_file $::env(PINOUT_RST)
set file [open $rst_file w]
puts $file [join $lines "\n"]
close $file
puts "pinout: wrote $rst_file"

# Write the pad list for the picture
set pads_file $::env(PINOUT_PADS)
set file [open $pads_file w]
puts $file [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core [$block getCoreArea]
puts $file [format "core %.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $file [format "macro %.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach entry $bond_boxes {
  lassign $entry number signal side cell_box bond_box
  puts $file [format "pad %d %s %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" $number $signal $side \
    [um [$cell_box xMin]] [um [$cell_box yMin]] [um [$cell_box xMax]] [um [$cell_box yMax]] \
    [um [$bond_box xMin]] [um [$bond_box yMin]] [um [$bond_box xMax]] [um [$bond_box yMax]]]
}
close $file
puts "pinout: wrote $pads_file"
