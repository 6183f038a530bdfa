# Split wires of scarba_chip
source flow/setup.tcl
source flow/annotation.tcl
source flow/wire_order.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_constraints

# Read the nets that the finish stage's extraction split
set split_nets [read [open $build/split_nets.txt]]
if {[llength $split_nets] == 0} {
  puts "rejoin: every net extracts whole, nothing to write again"
  exit
}

# Write each split net's wire again as one tree from its driver
# The extraction orders an unordered wire by itself, and on a few spare tie nets, where three
# segments, two vias and a patch meet at one point, it builds two trees from wires that connect.
# The net's shapes stay exactly as routed. A net that the rewrite refuses keeps the router's wire
# and stays split, which the check below reports.
foreach name $split_nets {
  if {[catch {reorder_split_nets [list $name]} message]} {
    puts "rejoin: $message"
  }
}
write_db $build/final.odb
write_def $build/final.def

# Extract again and check
extract_corner slow $build/final_slow.spef
set still_split [partly_annotated_nets]
puts "rejoin: [llength $split_nets] nets written again, [llength $still_split] still extracted only in part: $still_split"
