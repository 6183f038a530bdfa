# Detailed routing of scarba_chip
source flow/setup.tcl

read_db $build/groute.odb

# Route in detail on Metal1 to Metal5
# Metal1 serves only pin access, as in global routing. The router's report of remaining violations
# is kept for the records.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Repair the antennas that detailed routing left
# Each round inserts diodes on the nets that check_antennas still finds and routes them again,
# three rounds at most. The rounds stay in this session, because a detailed router started on
# the saved database stops on the off-grid jogs at the macro and pad pins (DRT-1010).
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets with antenna violations after routing"
set round 0
while {$antenna_nets > 0 && $round < 3} {
  incr round
  repair_antennas -iterations 3
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/reports/route_drc_antenna_$round.rpt -verbose 1
  set antenna_nets [check_antennas]
  puts "route: $antenna_nets nets with antenna violations after round $round"
}

write_db $build/route.odb
