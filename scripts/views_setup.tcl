# Setup of the hand-off views

# Take the kit paths and the strict constraint reader from the flow
# With no corners listed flow/setup.tcl reads no libraries, so each session reads its own corner.
set corners {}
source flow/setup.tcl
set db_file $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set check_dir $views_dir/check
set design scarba_chip

# Kit views of each corner
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner_libraries {corner} {
  lassign [dict get $::corner_views $corner] stdcell_view io_view sram_view
  read_liberty $::platform/lib/$stdcell_view.lib
  read_liberty $::platform/lib/$io_view.lib
  read_liberty $::sram_dir/lib/${::sram_master}_$sram_view.lib
  puts "views: read the $corner libraries $stdcell_view, $io_view and ${::sram_master}_$sram_view"
}

set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef $sram_dir/lef/$sram_master.lef]
