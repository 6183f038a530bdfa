# Floorplan of scarba_chip
source flow/setup.tcl

# Read the physical views and the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$sram_master.lef
read_verilog $build/synth.v
link_design scarba_chip
read_constraints

# Size the core
# The routed chip at RTL freeze had 833,500 um2 of standard cells, spare cells included and decap
# and fill left out, and the core is sized for that area at 52%.
set cell_area_plan 833500.0
set utilization 0.52
set macro_width 416.64
set macro_height 118.78

# Size the channels through the macro rows
# Every net between the decoder band and the south band crosses the middle row on Metal2 or Metal4,
# the only vertical layers, through its two gaps. On the global routes of the freeze's floorplan
# (gaps of 128.3 um) 536 nets crossed, at most 293 through one gap. A gap of G um holds 2 G / 0.48
# tracks on the two layers, of which the global router offers 0.5 on Metal2 and 0.85 on Metal4, so
# a gap of about 119.8 um offers 336 tracks for 293 nets, a reserve of 15%, and 498 in all.
# Each row stands flush with the west and east core edges, so its outer halos lie outside the core,
# and its two gaps each hold two short-side halos and 40.32 um of rows for spare cells:
#   row        = 3 x 416.64 + 2 x (2 H + 40.32)       = 1,330.56 + 4 H
#   keep-out   = (3 x 416.64 + 4 H) x (138.78 + 158.78 + 138.78)
#   cells      = 0.52 x (side^2 - keep-out)
# The halo H is chosen so that the row just fits the side that the cells need: H = 39.6 um gives a
# row of 1,488.96 um, the cells need 1,489.1 um, and whole sites and rows make the core 1,489.44 x
# 1,489.32 um and the die 2,216 um square.
set channel_rows 40.32
set macro_gap [expr {2 * $halo_side + $channel_rows}]
set row_width [expr {3 * $macro_width + 2 * $macro_gap}]
set keep_out [expr {(3 * $macro_width + 4 * $halo_side) * (3 * ($macro_height + 2 * $halo_edge) - 2 * $halo_edge)}]
set core_needed [expr {sqrt($cell_area_plan / $utilization + $keep_out)}]
set core_side [expr {max($core_needed, $row_width)}]
set gap_tracks [expr {2 * 2 * int($macro_gap / 0.48)}]
puts [format "floorplan: cells %.0f um2 at %.2f, macros with halos %.0f um2, core side %.1f um (macro row %.1f um)" \
  $cell_area_plan $utilization $keep_out $core_needed $row_width]
puts [format "floorplan: short-side halo %.1f um, gaps %.2f um, %d vertical tracks through the middle row" \
  $halo_side $macro_gap $gap_tracks]

# Place the core on the cell grid
# The core starts 362.88 um in (bond pad 70 and seal ring offset 70, pad 180, ring and gap 40,
# rounded up to whole rows), and its sides are whole sites and whole rows.
set site_width 0.48
set row_height 3.78
set core_offset 362.88
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $core_offset)}]
set core_x0 $core_offset
set core_y0 $core_offset
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: die %.2f um square, core %.2f x %.2f um" $die_side $core_width $core_height]

# Make routing tracks on the cell grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Read the pad order from the chip top
# Each side is listed there as its comment group says: west and east from north to south, north
# and south from west to east.
set top_file [open rtl/scarba_chip.sv]
set side ""
array set side_pads {west {} north {} east {} south {}}
while {[gets $top_file line] >= 0} {
  if {[regexp {//\s*(West|North|East|South) side pads} $line -> name]} {
    set side [string tolower $name]
  } elseif {$side ne "" && [regexp {^\s*(?:\(\*[^*]*\*\)\s*)?sg13g2_IOPad\w+\s+(u_pad_\w+)} $line -> pad]} {
    lappend side_pads($side) $pad
  } elseif {[regexp {^\s*scarba_core\s} $line]} {
    set side ""
  }
}
close $top_file
foreach side {west north east south} {
  puts "floorplan: $side pads [llength $side_pads($side)]: $side_pads($side)"
}

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows inside the bond pads and seal ring
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# Place the pads
# place_pads fills west and east rows from south to north, so those lists are reversed.
place_pads -row IO_NORTH $side_pads(north)
place_pads -row IO_EAST [lreverse $side_pads(east)]
place_pads -row IO_SOUTH $side_pads(south)
place_pads -row IO_WEST [lreverse $side_pads(west)]

# Place corners, fillers and bond pads
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400
  sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells u_pad_*]
remove_io_rows

# Place the macros
# The array holds buffer b in column b (west to east) and macro m in row m (north to south). Macros
# 0 and 1 of each buffer hold words 0 to 511 and face the decoder band; macro 2 holds only words
# 512 to 599 and sits in the south row. The macro LEF has its pins on the bottom edge, so the north
# row stands upright (R0) with pins facing south, and the middle and south rows are mirrored (MX)
# to face north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_x [list $core_x0 \
  [expr {$core_x0 + round(($core_width - $macro_width) / 2 / $site_width) * $site_width}] \
  [expr {$core_x1 - $macro_width}]]

# Split the band height between the decoder band and the south band
# The north band takes syndrome, bm_solver, chien_forney and spi_regs, about 70% of the logic.
set decoder_share 0.70
set band_height [expr {$core_height - 3 * $macro_height - 4 * $halo_edge}]
set south_band [expr {(1.0 - $decoder_share) * $band_height}]
set middle_y [expr {$core_y0 + round(($macro_height + 2 * $halo_edge + $south_band) / $row_height) * $row_height}]
set row_y [list [expr {$core_y1 - $macro_height}] $middle_y $core_y0]
set row_orient {R0 MX MX}
puts [format "floorplan: south band %.1f um, decoder band %.1f um" \
  [expr {$middle_y - $core_y0 - $macro_height - 2 * $halo_edge}] \
  [expr {$core_y1 - $macro_height - 2 * $halo_edge - $middle_y - $macro_height}]]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_buffer\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} $name -> buffer macro]} {
    error "floorplan: cannot read buffer and macro from $name"
  }
  set x [lindex $column_x $buffer]
  set y [lindex $row_y $macro]
  $inst setOrient [lindex $row_orient $macro]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: buffer %d macro %d at (%.2f, %.2f) %s  %s" $buffer $macro $x $y \
    [lindex $row_orient $macro] $name]
  incr placed
}
if {$placed != 9} {
  error "floorplan: found $placed of 9 $sram_master macros"
}

# Keep cells out of the halos
# Rows are cut under each macro and its halo, and a placement blockage over the halo keeps global
# placement out of it too.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($halo_side * $dbu), round($core_x0 * $dbu))}]
  set y0 [expr {max([$box yMin] - round($halo_edge * $dbu), round($core_y0 * $dbu))}]
  set x1 [expr {min([$box xMax] + round($halo_side * $dbu), round($core_x1 * $dbu))}]
  set y1 [expr {min([$box yMax] + round($halo_edge * $dbu), round($core_y1 * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

write_db $build/floorplan.odb
