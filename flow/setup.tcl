# Kit views and common settings
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set_thread_count $::env(FLOW_THREADS)

# Macro keep-outs
# Each macro keeps 20 um on its pin edge and its back, and a wider halo on its pinless short sides
# that opens routing channels through the macro rows (derived in the floorplan stage).
set halo_edge 20.0
set halo_side 44.0

# Read the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib

# Cells that placement and repair must not use
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Make an unmatched name in the constraints fatal
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id msg} {
    ::sta::sta_warn_unchecked $id $msg
    if {[string match "*not found*" $msg]} {
      error "constraint matches nothing (STA-$id): $msg"
    }
  }
}

proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  puts "read constraints $sdc"
  read_sdc $sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells $cell]
  }
}
