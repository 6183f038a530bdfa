# Read-back of a netlist
source scripts/views_setup.tcl

# Link the netlist on the slow Liberty views and the kit's LEFs
read_corner_libraries slow
foreach lef $lef_files {
  read_lef $lef
}
set kind $::env(VIEWS_NETLIST)
set netlist $views_dir/[expr {$kind eq "power" ? "${design}_power.v" : "$design.v"}]
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]
puts "views: read back $netlist: linked $design with $instances instances and $ports ports"

# Compare with the database
set file [open $check_dir/netlist.txt]
lassign [gets $file] db_instances signal_ports all_ports
close $file
set db_ports [expr {$kind eq "power" ? $all_ports : $signal_ports}]
if {$instances != $db_instances || $ports != $db_ports} {
  puts "views: FAIL $netlist links to $instances instances and $ports ports, the database has\
    $db_instances and $db_ports"
  exit 1
}
