# Scan flop replacement
source flow/setup.tcl

read_db $build/floorplan.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net behind its pad
set scan_enable [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en_core]
  $scan_enable connect $scan_enable_net
}

# Swap every flop for its scan twin
# The swap comes before the power grid, which is built over the final cells. Each scan flop keeps
# the name and pins of the flop it replaces, SCE goes to scan_en, and SCD stays open until the
# chains are stitched after global placement.
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster $scan_twin([[$inst getMaster] getName])]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  incr swapped
}
puts "scan: replaced $swapped flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    error "scan: [$inst getName] is still a [[$inst getMaster] getName]"
  }
}

write_db $build/scan.odb
