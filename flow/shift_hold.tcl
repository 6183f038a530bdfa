# Hold repair of the scan shift mode
set corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
source flow/repair.tcl

read_db $build/cts.odb

# Read the shift mode with the tree built
# In shift both test clock muxes hand core_clk to the read and SPI registers, and the chains run
# through registers of every domain in the order of their places, so the links between the trees
# need hold buffers that the functional mode cannot show.
set ::clock_tree_built 1
set ::env(SDC_FILE) flow/scarba_shift.sdc
read_constraints
estimate_parasitics -placement
puts "shift_hold: hold slack before repair [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# Repair hold at fast
# The margin of 0.1 ns covers the minimum wire RC of the fast corner at sign-off, where a scan
# link read 0.01 ns short after a margin of 0.05 ns.
set sram_clocks [add_sram_hold_margin]
repair_timing -hold -hold_margin 0.1 -allow_setup_violations -max_buffer_percent 20
unset_clock_uncertainty -hold $sram_clocks
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins shift_hold

estimate_parasitics -placement
puts "shift_hold: setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

write_db $build/shift_hold.odb
