# Cell models from Liberty
yosys -import

set output $::env(CELL_MODELS)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
puts "models: reading $stdcell_lib"

# Read every cell with its function
# Flops become always blocks with nonblocking updates, so a flop behind a clock gate or clock mux
# still samples the value from before the edge. The clock gates come out empty because Liberty
# gives them no function, and sim_cells.v models them instead.
read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib

# Drop the unused inverted state of each flop and latch
opt_clean

write_verilog -noattr $output
puts "models: wrote $output"
