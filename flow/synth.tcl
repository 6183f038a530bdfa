# Synthesis of scarba_chip
yosys -import

set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read kit cells, pads and the SRAM as black boxes
read_liberty -lib $stdcell_lib
read_liberty -lib $io_lib
read_liberty -lib $sram_lib

# Read the RTL
read_slang --top scarba_chip -D SYNTHESIS --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top scarba_chip

# Mark the first stage of every synchronizer, which no scan chain may end on
setattr -set sync_first_stage 1 synchronizer*/w:stage1 reset_synchronizer*/w:stage1

# Keep every pad, including scan inputs that drive nothing until the scan stage
setattr -set keep 1 t:sg13g2_IOPad*

# Elaborate and optimize within each unit
# The units below stay apart until mapping is done, so that every cell of the flat netlist carries
# its unit in its name and the placement stage can keep each unit in its band.
set units {spi_regs read_path rd_fifo buffer_ctl syndrome bm_solver chien_forney corrector sector_status
  ob_streamer bank_port receive_writer decode_ctl}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit\$*
}
synth -top scarba_chip -flatten -noabc
opt -purge

# Name each register after the signal it drives
yosys rename -wire t:$*DFF* t:$*dff*

# Map flip-flops
# Keep to the flops with a scan twin of the same drive, so that the scan stage swaps one for one.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2
  sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# Map logic for delay at the core period
# Buffering is left to the placement stage, which sees the wires.
setundef -undriven -zero
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
set constraints [file join $build synth_abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -constr $constraints -D 7299

# Flatten the units
# Mapped cells get public names first, so that flattening prefixes them with their unit.
yosys rename -enumerate -pattern cell_% c:$*
setattr -mod -unset keep_hierarchy *
flatten
opt_clean

# Tie unit inputs that nothing drives low, as flat synthesis would, and say how many
set undriven [llength [regexp -all -inline {is used but has no driver} [tee -q -s result.string check]]]
puts "synth: $undriven undriven wire bits tied low"
setundef -undriven -zero

# List the synchronizer first stages for the scan stage
set first_stages [tee -q -s result.string select -list w:* a:sync_first_stage %i %ci1:+\[Q\] t:sg13g2_dfrbpq_* %i]
set file [open [file join $build sync_first_stages.txt] w]
foreach name [split [string trim $first_stages] "\n"] {
  puts $file [string range $name [string first / $name]+1 end]
}
close $file
puts "synth: [llength [split [string trim $first_stages] \n]] synchronizer first stages"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Report cell counts
tee -o [file join $build reports synth_stat.txt] stat -liberty $stdcell_lib -liberty $io_lib -liberty $sram_lib
proc count_cells {selection} {
  set names [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$names eq ""} {
    return 0
  }
  return [llength [split $names "\n"]]
}
set all_cells [count_cells {t:sg13g2_* t:RM_IHPSG13_*}]
set pads [count_cells {t:sg13g2_IOPad*}]
set macros [count_cells {t:RM_IHPSG13_*}]
set buffers [count_cells {t:sg13g2_buf_*}]
set ties [count_cells {t:sg13g2_tiehi t:sg13g2_tielo}]
set flops [count_cells {t:sg13g2_dfrbpq_*}]
set logic_cells [expr {$all_cells - $pads - $macros - $buffers - $ties}]
set file [open [file join $build reports synth_cells.txt] w]
foreach {label value} [list "all cells" $all_cells "pads" $pads "macros" $macros "buffers" $buffers \
    "ties" $ties "flip-flops" $flops "logic cells without buffers and ties" $logic_cells] {
  puts $file [format "%-40s %8d" $label $value]
  puts [format "synth: %-40s %8d" $label $value]
}
close $file

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec [file join $build synth.v]
