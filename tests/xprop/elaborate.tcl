# RTL elaboration for Icarus
# Icarus cannot read the RTL itself, so Yosys elaborates it and turns each process into plain
# Verilog without optimizing or mapping anything. An if or case then becomes a multiplexer, which
# passes an unknown select on instead of taking one branch.
yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set output $::env(RTL_OUT)

# Read kit cells, pads and the SRAM as black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Elaborate each module in its place
read_slang --top scarba_chip --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top scarba_chip
yosys proc
opt_clean

write_verilog -noattr $output
puts "elaborate: wrote $output"
