# Netlists of the chip
source scripts/views_setup.tcl
read_db $db_file
set block [ord::get_db_block]

# Write the netlist and the one with supply connections for LVS
set netlist $views_dir/$design.v
set power_netlist $views_dir/${design}_power.v
write_verilog $netlist
puts "views: wrote $netlist from $db_file"
write_verilog -include_pwr_gnd $power_netlist
puts "views: wrote $power_netlist"

# Count instances and ports for the read-back
# The netlist without supplies has no supply ports.
set all_ports [llength [$block getBTerms]]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
file mkdir $check_dir
set counts [open $check_dir/netlist.txt w]
puts $counts "[llength [$block getInsts]] $signal_ports $all_ports"
close $counts
puts "views: $db_file has [llength [$block getInsts]] instances, $signal_ports signal ports and $all_ports ports"
