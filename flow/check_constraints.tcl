# Constraint check of the placed design in one mode
source flow/setup.tcl

read_db $build/place.odb
read_constraints

# Fail on anything that check_setup finds
estimate_parasitics -placement
report_checks -path_delay max > /dev/null
if {![check_setup -verbose]} {
  error "constraints: check_setup is not clean with $::env(SDC_FILE)"
}
puts "constraints: check_setup is clean with $::env(SDC_FILE)"
