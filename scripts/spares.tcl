# Spare-cell map

set odb_file [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : "build/flow/final.odb"}]
set check_log [expr {[info exists ::env(SPARES_CHECK_LOG)] ? $::env(SPARES_CHECK_LOG) : "build/spares_doc/check_spares.log"}]
set rst_file [expr {[info exists ::env(SPARES_RST)] ? $::env(SPARES_RST) : "doc/spares.rst"}]
set png_file [expr {[info exists ::env(SPARES_PNG)] ? $::env(SPARES_PNG) : "doc/spares.png"}]

# Read the database and the distance check
foreach file [list $odb_file $check_log] {
  if {![file exists $file]} {
    puts "spares: FAIL, $file is missing"
    exit 1
  }
}
set log [open $check_log]
set check_text [read $log]
close $log
if {![regexp -line {^check spares: farthest site ([0-9.]+) um .* limit ([0-9.]+) um (PASS|FAIL)$} $check_text \
        -> farthest limit verdict]
    || ![regexp -line {^check: reading (.*)$} $check_text -> checked_odb]
    || ![regexp {the farthest at \(([0-9.]+) ([0-9.]+)\) um} $check_text -> far_x far_y]} {
  puts "spares: FAIL, no verdict of the spare-cell check in $check_log"
  exit 1
}
if {[file normalize $checked_odb] ne [file normalize $odb_file]} {
  puts "spares: FAIL, $check_log measured $checked_odb, not $odb_file"
  exit 1
}
puts "spares: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the groups
# Cell names are spare_COLUMN_ROW_KIND, and the tie cell of each group is its kind tie.
set kinds {
  nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 inv sg13g2_inv_4 buf sg13g2_buf_4 mux2 sg13g2_mux2_2
  a21oi sg13g2_a21oi_2 xor2 sg13g2_xor2_1 dfrbp sg13g2_dfrbp_1 tie sg13g2_tielo
}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> column row kind]} {
    continue
  }
  dict set groups [list $column $row] $kind $inst
}
if {[dict size $groups] == 0} {
  puts "spares: FAIL, no spare_* instance in $odb_file"
  exit 1
}
set group_keys [lsort -command {apply {{a b} {
  expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}
}}} [dict keys $groups]]
puts "spares: [dict size $groups] groups"

# Check each group's cells and ties
# A group is complete when it holds exactly the nine kinds on their masters, every input is on the
# group's own tie net, and that net is driven by the group's tie cell alone.
set complete 0
set notes {}
foreach key $group_keys {
  lassign $key column row
  set cells [dict get $groups $key]
  set tie_net_name spare_${column}_${row}_low
  set problems {}
  foreach {kind master} $kinds {
    if {![dict exists $cells $kind]} {
      lappend problems "no $kind"
    } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
      lappend problems "$kind is [[[dict get $cells $kind] getMaster] getName]"
    }
  }
  foreach kind [dict keys $cells] {
    if {$kind ni [dict keys $kinds]} {
      lappend problems "extra [[[dict get $cells $kind] getMaster] getName] ($kind)"
    }
  }
  dict for {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie_net_name)} {
        lappend problems "$kind/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
  set tie_net [$block findNet $tie_net_name]
  if {$tie_net eq "NULL"} {
    lappend problems "no net $tie_net_name"
  } else {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ne "spare_${column}_${row}_tie"} {
        lappend problems "$tie_net_name also driven by [[$iterm getInst] getName]"
      }
    }
  }
  if {[llength $problems] == 0} {
    incr complete
  }
  dict set notes $key $problems
}
puts "spares: $complete of [dict size $groups] groups complete and tied"

# Find the clock leaves
# A leaf is a clock net that drives a register clock pin. Its clock is found by walking back through
# the tree's buffers to an input pad, taking the functional input of each test clock mux and
# noting each clock gate on the way. Only ungated leaves with fewer than 8 loads are offered,
# because Liberty's fanout limit of 8 binds the tree.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return [list unknown $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_IOPad* {
        set port_net [[$inst findITerm pad] getNet]
        return [list [[lindex [$port_net getBTerms] 0] getName] $gated]
      }
      sg13g2_mux2_* {
        set net [[$inst findITerm A0] getNet]
      }
      sg13g2_slgcp_* {
        set gated 1
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        return [list unknown $gated]
      }
    }
  }
  return [list unknown $gated]
}

set clock_ports {core_clk core_clk rd_clk rd_clk spi_clk spi_sck}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set registers 0
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend points [centre $inst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[[$inst getMaster] isSequential] && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $loads >= 8} {
    continue
  }
  lassign [clock_root $net] port gated
  if {$gated} {
    continue
  }
  dict lappend leaves $port [list [$net getName] $loads $points]
}
dict for {clock port} $clock_ports {
  puts "spares: [expr {[dict exists $leaves $port] ? [llength [dict get $leaves $port]] : 0}] free ungated leaves of $clock"
}

# Find each group's nearest free leaf of every clock
# Distances run from the spare flop's centre to the nearest cell on the leaf net, Manhattan.
set nearest {}
foreach key $group_keys {
  set cells [dict get $groups $key]
  if {![dict exists $cells dfrbp]} {
    continue
  }
  lassign [centre [dict get $cells dfrbp]] x y
  dict for {clock port} $clock_ports {
    set best {}
    set best_distance inf
    if {[dict exists $leaves $port]} {
      foreach leaf [dict get $leaves $port] {
        lassign $leaf name loads points
        foreach point $points {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $name $loads $distance]
          }
        }
      }
    }
    dict set nearest $key $clock $best
  }
}

# Find where each group stands
set places {}
foreach key $group_keys {
  set xs {}
  set ys {}
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach inst [dict values [dict get $groups $key]] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  dict set places $key [list $x $y $x_min $y_min $x_max $y_max]
}

# Name the run
set stage [file rootname [file tail $odb_file]]
set odb_time [clock format [file mtime $odb_file] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set commit unknown
catch {
  set commit [exec git rev-parse --short HEAD]
  if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with local changes"
  }
}
set generator "scripts/spares.tcl (make spares-doc)"

# Write the map
set out [open $rst_file w]
puts $out ".. Generated by $generator from $odb_file. Do not edit; run make spares-doc again."
puts $out ""
puts $out "Spare-cell map"
puts $out "=============="
puts $out ""
puts $out "The chip carries [dict size $groups] groups of spare cells for metal-only changes. The clock-tree"
puts $out "stage places one group on each point of a 125 um grid over the core, and the"
puts $out "legalizer then spreads its cells over a few rows around that point. Every"
puts $out "input of a group, the flop's clock and reset included, is tied low by the"
puts $out "group's own sg13g2_tielo, and every output is left open. The tie cells,"
puts $out "the gates and the tie nets are marked dont-touch, so repair and buffering"
puts $out "leave them alone. The flop is not, but its tied clock keeps the tree builder"
puts $out "off it."
puts $out ""
puts $out "This map was generated by $generator from"
puts $out "$odb_file (stage $stage, written $odb_time), on commit $commit."
if {$stage ne "final"} {
  puts $out "It is a database from before the finished chip, and later stages can move a"
  puts $out "spare cell by a few sites, so read the locations again from the final"
  puts $out "database (build/flow/final.odb) before you plan a change."
}
puts $out "Coordinates are in um in the database's frame, in which the die runs from"
puts $out "([um [$die xMin]], [um [$die yMin]]) to ([um [$die xMax]], [um [$die yMax]]) and the core from ([um [$core xMin]], [um [$core yMin]])"
puts $out "to ([um [$core xMax]], [um [$core yMax]])."
puts $out ""
puts $out "Group contents"
puts $out "--------------"
puts $out ""
puts $out "A group named ``spare_COLUMN_ROW`` holds the cells below, each named"
puts $out "``spare_COLUMN_ROW_KIND``. Its tie net is ``spare_COLUMN_ROW_low``."
puts $out ""
set rule "======= ================ ======================================= ========================"
puts $out $rule
puts $out "kind    master           function                                pins tied low"
puts $out $rule
set functions {
  nand2 {Y = !(A & B)} nor2 {Y = !(A | B)} inv {Y = !A} buf {X = A} mux2 {X = S ? A1 : A0}
  a21oi {Y = !((A1 & A2) | B1)} xor2 {X = A ^ B} dfrbp {Q = D at CLK rise, RESET_B low clears}
  tie {L_LO = 0}
}
set tied {
  nand2 {A, B} nor2 {A, B} inv A buf A mux2 {A0, A1, S} a21oi {A1, A2, B1} xor2 {A, B}
  dfrbp {D, CLK, RESET_B} tie {none (drives the tie net)}
}
foreach {kind master} $kinds {
  puts $out [format "%-7s %-16s %-39s %s" $kind $master [dict get $functions $kind] [dict get $tied $kind]]
}
puts $out $rule
puts $out ""
if {$complete == [dict size $groups]} {
  puts $out "Every group in this database holds exactly these nine cells, with every input on"
  puts $out "its own tie net and that net driven by its own tie cell alone."
} else {
  puts $out "[expr {[dict size $groups] - $complete}] of the [dict size $groups] groups differ from this, as the notes in"
  puts $out "the table of groups say."
}
puts $out ""
puts $out "Using a group"
puts $out "-------------"
puts $out ""
puts $out "Take the group nearest to the logic you change, from the table below or the"
puts $out "picture. A change uses only Metal1 to Metal5 and Via1 to Via4, the layers"
puts $out "that carry signals on this chip. TopMetal1 and TopMetal2, with TopVia1 and"
puts $out "TopVia2, carry the core ring, the supply grid and the pad connections, and a"
puts $out "change must never add or cut a shape on them. Because the Metal1"
puts $out "followpins and the cell pins are on Metal1, keep new wires on Metal2 and up"
puts $out "wherever the router allows."
puts $out ""
puts $out "For each input you use, cut its connection to the tie net and wire it to"
puts $out "the new signal. Inputs that you do not use stay tied low, which suits the"
puts $out "NOR, the XOR, the multiplexer and the B1 input of the AOI. An unused NAND"
puts $out "input, or an unused A1 or A2 of the AOI, needs a logic 1 instead. Join it"
puts $out "to the used input of the same cell, or take the 1 from the output of the"
puts $out "group's inverter, whose input stays tied low. The group has no tie-high, so"
puts $out "that uses up the inverter."
puts $out ""
puts $out "The flop is held in reset with Q low, because D, CLK and RESET_B are all"
puts $out "tied. To use it, cut all three from the tie net. Wire RESET_B to the reset"
puts $out "net of the neighbouring registers of the same clock domain, so that it"
puts $out "follows that domain's reset and its test-mode bypass. Wire CLK to the nearest"
puts $out "leaf net of the domain's clock tree that drives fewer than 8 loads, because"
puts $out "Liberty's fanout limit of 8 binds the tree too. The table gives the"
puts $out "nearest such leaf of core_clk, rd_clk and spi_clk for every group, ungated"
puts $out "leaves only. If the changed logic sits behind a clock gate, take a leaf of"
puts $out "that gate instead, found in the database from the gate's output net. The"
puts $out "spare flop is not a scan flop, so it lies on no scan chain, and its state is"
puts $out "neither loaded nor observed in test."
puts $out ""
puts $out "After the change, extract the changed nets and time the chip again in"
puts $out "both modes at every corner, since a new clock pin and its wire shift the"
puts $out "leaf's arrival. Check antennas on each new wire. The groups hold no diode, so"
puts $out "break a long wire by a jump to a higher layer near the gate. Metal fill must"
puts $out "be drawn again around the new wires, and DRC and LVS run on the merged GDS."
puts $out ""
puts $out "Distance to the farthest row site"
puts $out "---------------------------------"
puts $out ""
puts $out "No row site may be more than $limit um from a spare cell. The project check"
puts $out "scripts/check_spares.tcl samples every row at one site in every 5 um and at"
puts $out "its last site, and measures the Manhattan distance from the site's centre"
puts $out "to the centre of the nearest spare cell. On $odb_file it reads:"
puts $out ""
puts $out "======================== =============================================="
puts $out "farthest site             $farthest um (Manhattan), at ($far_x, $far_y) um"
puts $out "limit                     $limit um"
puts $out "verdict                   $verdict"
puts $out "======================== =============================================="
puts $out ""
puts $out "The run is ``CHECK_ODB=$odb_file openroad -exit -no_splash"
puts $out "scripts/check_spares.tcl``, which make spares-doc starts before it writes"
puts $out "this map."
puts $out ""
puts $out "Picture"
puts $out "-------"
puts $out ""
puts $out ".. figure:: spares.png"
puts $out "   :width: 100%"
puts $out ""
puts $out "   The core with its macros (grey boxes) and the spare-cell groups (blue:"
puts $out "   the area that a group's cells take, with a dot at its centre). The"
puts $out "   numbers along the bottom are the columns, those at the left the rows,"
puts $out "   at the grid's nominal points. A group whose point falls on a macro or its"
puts $out "   halo stands off its point, where the legalizer moved it."
puts $out "   The red cross marks the farthest row site."
puts $out ""
puts $out "Groups"
puts $out "------"
puts $out ""
puts $out "The centre is the mean of the group's cell centres, and the extent is the"
puts $out "width and height of the box around its cells. Each leaf gives its net, its"
puts $out "load count and its distance from the group's flop."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - group"
puts $out "     - centre x, y (um)"
puts $out "     - extent (um)"
puts $out "     - tie net"
foreach clock [dict keys $clock_ports] {
  puts $out "     - $clock leaf"
}
puts $out "     - cells"
foreach key $group_keys {
  lassign $key column row
  lassign [dict get $places $key] x y x_min y_min x_max y_max
  puts $out "   * - spare_${column}_${row}"
  puts $out "     - [um $x], [um $y]"
  puts $out "     - [um [expr {$x_max - $x_min}]] x [um [expr {$y_max - $y_min}]]"
  puts $out "     - spare_${column}_${row}_low"
  foreach clock [dict keys $clock_ports] {
    set leaf [expr {[dict exists $nearest $key $clock] ? [dict get $nearest $key $clock] : {}}]
    if {[llength $leaf] == 0} {
      puts $out "     - none"
    } else {
      lassign $leaf name loads distance
      puts $out "     - ``$name``, $loads loads, [format %.0f [expr {$distance / double($dbu)}]] um"
    }
  }
  set problems [dict get $notes $key]
  puts $out "     - [expr {[llength $problems] == 0 ? "the nine above" : [join $problems {; }]}]"
}
close $out
puts "spares: wrote $rst_file"

# Draw the picture
# The PNG is written directly with an 8-bit palette, so that no imaging package is needed.
set scale [expr {620.0 / max([$core dx], [$core dy])}]
set left 40
set top 14
set width [expr {$left + int(ceil([$core dx] * $scale)) + 14}]
set height [expr {$top + int(ceil([$core dy] * $scale)) + 34}]
set palette {255 255 255 246 246 240 196 196 196 64 64 64 165 200 240 25 80 170 210 30 30 0 0 0}
set image [lrepeat $height [string repeat \x00 $width]]

proc fill {x0 y0 x1 y1 colour} {
  global image width height
  set x0 [expr {max(0, min($width - 1, int($x0)))}]
  set x1 [expr {max(0, min($width - 1, int($x1)))}]
  set y0 [expr {max(0, min($height - 1, int($y0)))}]
  set y1 [expr {max(0, min($height - 1, int($y1)))}]
  set run [string repeat [format %c $colour] [expr {$x1 - $x0 + 1}]]
  for {set y $y0} {$y <= $y1} {incr y} {
    lset image $y [string replace [lindex $image $y] $x0 $x1 $run]
  }
}

proc frame {x0 y0 x1 y1 colour} {
  fill $x0 $y0 $x1 $y0 $colour
  fill $x0 $y1 $x1 $y1 $colour
  fill $x0 $y0 $x0 $y1 $colour
  fill $x1 $y0 $x1 $y1 $colour
}

proc to_pixel {x y} {
  global core scale left top
  return [list [expr {$left + ($x - [$core xMin]) * $scale}] [expr {$top + ([$core yMax] - $y) * $scale}]]
}

# Digits of three by five dots, drawn two pixels a dot
set digits {
  0 {111 101 101 101 111} 1 {010 110 010 010 111} 2 {111 001 111 100 111} 3 {111 001 111 001 111}
  4 {101 101 111 001 001} 5 {111 100 111 001 111} 6 {111 100 111 101 111} 7 {111 001 001 001 001}
  8 {111 101 111 101 111} 9 {111 101 111 001 111}
}
proc label {text x y} {
  global digits
  set x [expr {int($x - 4 * [string length $text] + 1)}]
  foreach char [split $text ""] {
    set dy 0
    foreach line [dict get $digits $char] {
      set dx 0
      foreach dot [split $line ""] {
        if {$dot} {
          fill [expr {$x + 2 * $dx}] [expr {$y + 2 * $dy}] [expr {$x + 2 * $dx + 1}] [expr {$y + 2 * $dy + 1}] 7
        }
        incr dx
      }
      incr dy
    }
    incr x 8
  }
}

# Draw the core and its macros
lassign [to_pixel [$core xMin] [$core yMax]] x0 y0
lassign [to_pixel [$core xMax] [$core yMin]] x1 y1
fill $x0 $y0 $x1 $y1 1
frame $x0 $y0 $x1 $y1 3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lassign [to_pixel [$box xMin] [$box yMax]] x0 y0
  lassign [to_pixel [$box xMax] [$box yMin]] x1 y1
  fill $x0 $y0 $x1 $y1 2
  frame $x0 $y0 $x1 $y1 3
}

# Draw the groups
set columns 0
set rows 0
foreach key $group_keys {
  lassign $key column row
  lassign [dict get $places $key] x y x_min y_min x_max y_max
  lassign [to_pixel $x_min $y_max] x0 y0
  lassign [to_pixel $x_max $y_min] x1 y1
  fill $x0 $y0 $x1 $y1 4
  lassign [to_pixel $x $y] px py
  fill [expr {$px - 2}] [expr {$py - 2}] [expr {$px + 2}] [expr {$py + 2}] 5
  set columns [expr {max($columns, $column + 1)}]
  set rows [expr {max($rows, $row + 1)}]
}

# Label the grid's columns and rows at their nominal points
# A group whose grid point falls in a macro or its halo stands off its label, where the legalizer
# moved it.
set bottom [expr {$top + int(ceil([$core dy] * $scale)) + 8}]
for {set column 0} {$column < $columns} {incr column} {
  lassign [to_pixel [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] 0] px
  label $column $px $bottom
}
for {set row 0} {$row < $rows} {incr row} {
  lassign [to_pixel 0 [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]] px py
  label $row [expr {$left - 14}] [expr {$py - 5}]
}

# Mark the farthest row site
lassign [to_pixel [expr {$far_x * $dbu}] [expr {$far_y * $dbu}]] px py
for {set step -5} {$step <= 5} {incr step} {
  fill [expr {$px + $step}] [expr {$py + $step}] [expr {$px + $step + 1}] [expr {$py + $step}] 6
  fill [expr {$px + $step}] [expr {$py - $step}] [expr {$px + $step + 1}] [expr {$py - $step}] 6
}

# Write the PNG
proc chunk {kind data} {
  set body [encoding convertto iso8859-1 $kind]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $image {
  append raw \x00 $line
}
set colours ""
foreach value $palette {
  append colours [binary format c $value]
}
set comment "Comment\x00Generated by $generator from $odb_file"
set png [open $png_file wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $png [chunk PLTE $colours]
puts -nonewline $png [chunk tEXt [encoding convertto iso8859-1 $comment]]
puts -nonewline $png [chunk IDAT [zlib compress [encoding convertto iso8859-1 $raw] 9]]
puts -nonewline $png [chunk IEND ""]
close $png
puts "spares: wrote $png_file ([file size $png_file] bytes)"
