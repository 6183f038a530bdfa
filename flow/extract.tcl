# Extraction of the routed database at slow
source flow/setup.tcl

read_db $build/route.odb
extract_corner slow $build/route_slow.spef
