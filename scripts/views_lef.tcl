# LEF abstract of the die
source scripts/views_setup.tcl
read_db $db_file
set block [ord::get_db_block]

# Write the abstract
set lef_file $views_dir/$design.lef
write_abstract_lef $lef_file
puts "views: wrote $lef_file from $db_file"

# List every bond pad with the net on it, for the read-back
# Each bond pad must reappear as a TopMetal2 shape of the pin that its net names.
file mkdir $check_dir
set pins_file [open $check_dir/bond_pads.txt w]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set box [$inst getBBox]
  set net [[$inst findITerm pad] getNet]
  puts $pins_file "[$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}
close $pins_file
puts "views: listed $count bond pads in $check_dir/bond_pads.txt"
