# Unit synthesis
yosys -import

set unit $::env(UNIT)
set out $::env(UNIT_DIR)
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read the kit cells and the RTL
read_liberty -lib $lib
read_slang --top $unit --ignore-assertions {*}$::env(UNIT_FILES)
hierarchy -check -top $unit

# Elaborate and optimize as the chip flow does
synth -top $unit -flatten -noabc
opt -purge
yosys rename -wire t:$*DFF* t:$*dff*

# Map flip-flops to the cells with a scan twin
set dont_use_args {}
foreach pattern {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib {*}$dont_use_args
opt

# Map logic for delay at the core period
setundef -undriven -zero
set constraints [file join $out abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" -liberty $lib {*}$dont_use_args \
  -constr $constraints -D 7299

# Clean up and tie constants
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped

# Report and write the netlist
tee -q -o [file join $out $unit.stat] stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec [file join $out $unit.v]
