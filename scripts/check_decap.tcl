# Decap check of the finished chip

# Read the database that CHECK_ODB names
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check decap: FAIL, $odb_file is missing"
  exit 1
}
puts "check: reading $odb_file"
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 0.05

# Sum the row area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
if {$row_area <= 0} {
  puts "check decap: FAIL, no rows in $odb_file"
  exit 1
}

# Sum the decap area by master
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]] && [$inst isPlaced]} {
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict incr counts [$master getName]
    set decap_area [expr {$decap_area + $area}]
  }
}
if {[info exists counts]} {
  dict for {name count} $counts {
    puts "check: $count $name"
  }
}

# Check the share of the rows
set share [expr {$decap_area / $row_area}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "check decap: %.2f%% of row area (%.0f of %.0f um2), limit %.0f%% %s" \
  [expr {100 * $share}] $decap_area $row_area [expr {100 * $limit}] $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
