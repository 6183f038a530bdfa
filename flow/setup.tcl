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
set halo_side 39.6

# Read the slow corner, and the fast one where a stage repairs hold
# A stage that sets corners to {slow fast} before this file gets both; setup is then judged at slow
# and hold at fast.
if {![info exists corners]} {
  set corners slow
}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  lassign [dict get $corner_views $corner] stdcell_view io_view sram_view
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $platform/lib/$stdcell_view.lib
  read_liberty {*}$corner_option $platform/lib/$io_view.lib
  read_liberty {*}$corner_option $sram_dir/lib/${sram_master}_$sram_view.lib
}

# Transition limits at slow: the core's own data nets (doc/spec.rst, Data net transition), and the
# slow Liberty's default that holds everywhere else
set core_transition_limit 1.26
set liberty_transition_limit 2.5074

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
  source flow/wire_rc.tcl
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells $cell]
  }
}

# Extract the routed wires at a corner
# Sign-off extracts with the platform's rules and the kit's via resistances, and takes the slow
# corner at the nominal capacitance times 1.12 and the fast one times 0.88, with resistance left at
# nominal. The flow's own extractions scale the same way, so that repair and reports see sign-off's
# wires. Scaling resistance as well would count the corner twice in every wire delay.
set cap_scale {slow 1.12 typ 1.0 fast 0.88}
proc extract_corner {corner spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set scale [dict get $::cap_scale $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  read_spef $spef
}
