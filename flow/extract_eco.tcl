# Extraction of the ECO's routed database at slow, for the setup trim (flow/trim.tcl)
# A session of its own, because extraction drops the router's patches from the database that a
# session writes.
source flow/setup.tcl

read_db $build/eco.odb
extract_corner slow $build/eco_slow.spef
