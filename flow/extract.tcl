# Extraction of the routed database at slow
source flow/setup.tcl

read_db $build/route.odb
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/route_slow.spef
