# Clock insertion and spread in shift mode
set ::env(SDC_FILE) flow/scarba_shift.sdc
source scripts/check_clock_tree.tcl
