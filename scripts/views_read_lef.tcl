# Read-back of the LEF abstract
source scripts/views_setup.tcl
set lef_file $views_dir/$design.lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef_file
set library [lindex [[ord::get_db] getLibs] end]
set master [$library findMaster $design]
if {$master eq "NULL"} {
  error "views: $lef_file has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: read back %s: macro %s %.2f x %.2f um, %d pins" $lef_file $design \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]

# Collect the TopMetal2 shapes of every pin
set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        set shapes([$mterm getName],[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]) 1
      }
    }
  }
}
puts "views: $signal_pins signal pins and $supply_pins supply pins"

# Find each bond pad among them
set file [open $check_dir/bond_pads.txt]
set found 0
set missing 0
while {[gets $file line] >= 0} {
  lassign $line net x0 y0 x1 y1
  if {[info exists shapes($net,$x0,$y0,$x1,$y1)]} {
    incr found
  } else {
    incr missing
    puts "views: MISS no TopMetal2 pin $net on the bond pad at ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}])"
  }
}
close $file
puts "views: $found bond pads appear as TopMetal2 pins, $missing do not"
if {$missing > 0 || $found != 66 || $signal_pins != 46 || $supply_pins != 4} {
  puts "views: FAIL $lef_file does not carry the 66 bond pads as 46 signal and 4 supply pins"
  exit 1
}
