# Parasitics of one extraction corner
source scripts/views_setup.tcl
set corner $::env(VIEWS_CORNER)
set spef_file $views_dir/${design}_$corner.spef
file delete $spef_file

# Extract the routed wires
# The kit's rules hold one nominal corner, so slow and fast are that extraction with its
# capacitance scaled by 1.12 and 0.88, as the flow's own extractions are (extract_corner in
# flow/setup.tcl). The corner's
# libraries are read first, since extract_corner reads its SPEF back into the timer.
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  read_corner_libraries $corner
  read_db $db_file
  puts "views: extracting $db_file at $corner, capacitance scale [dict get $cap_scale $corner]"
  extract_corner $corner $spef_file
}

# Estimate from the global routes instead
# This serves a database before detailed routing, which has no wires to extract. The estimate
# uses the platform's layer RC and is not scaled.
if {$::env(VIEWS_PARASITICS) eq "estimate"} {
  read_corner_libraries $corner
  read_db $db_file
  source $platform/setRC.tcl
  puts "views: estimating $db_file at $corner from its global routes, not extracted and not scaled"
  estimate_parasitics -global_routing -spef_file $spef_file
}

# Fail on an empty result
# write_spef reports a database without extraction data only as information and writes nothing.
if {![file exists $spef_file]} {
  puts "views: FAIL no SPEF written for $db_file at $corner"
  exit 1
}
if {[catch {exec grep -c {^\*D_NET} $spef_file} nets] || $nets == 0} {
  puts "views: FAIL $spef_file has no nets"
  exit 1
}
puts "views: wrote $spef_file with $nets nets"
