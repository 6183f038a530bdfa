# Global routing of scarba_chip
source flow/setup.tcl

read_db $build/place.odb
read_constraints

# Route globally on Metal2 to Metal5
# Metal2 and Metal3 keep much of their tracks in reserve for the detailed router, which crowding on
# Metal2 slows most. Metal2 keeps half rather than two thirds, because with 0.65 the two gaps
# in the middle macro row held about 600 vertical crossings, and 523 crossing nets with the local
# wiring overflowed them. The routing tracks were made on the cell grid in the floorplan stage.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $build/reports/groute_congestion.rpt

# Report timing on the routed wires
estimate_parasitics -global_routing
set stage groute
source flow/report.tcl

write_db $build/groute.odb
