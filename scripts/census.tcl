# Cell census of a database by role
# Counts what the run records compare between releases: clock tree cells, hold and delay cells,
# repair buffers and the rest, with their area.
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "census: FAIL, $odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort each cell into a role
proc role {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isPad] || ![$master isCore]} {
    return pad
  }
  if {[string match sg13g2_decap_* $name]} {
    return decap
  }
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* $name]} {
    return fill
  }
  if {[string match spare_* $inst_name]} {
    return spare
  }
  if {[string match sg13g2_antennanp $name]} {
    return antenna
  }
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  if {[string match sg13g2_dlygate* $name]} {
    return delay
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "" && [$output getSigType] eq "CLOCK"} {
    if {[string match clkbuf_balance_* $inst_name]} {
      return clock_balance
    }
    return clock
  }
  if {[$master isSequential]} {
    return register
  }
  if {[regexp {^sg13g2_buf_} $name]} {
    return buffer
  }
  return logic
}

# Count and sum the roles
array set count {}
array set area {}
foreach inst [$block getInsts] {
  set kind [role $inst]
  set master [$inst getMaster]
  incr count($kind)
  if {![info exists area($kind)]} {
    set area($kind) 0.0
  }
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "census: $odb_file"
puts [format "census: %-14s %8s %12s" role cells "area um2"]
set total_count 0
set total_area 0.0
foreach kind {register logic buffer delay clock clock_balance tie antenna spare decap fill macro pad} {
  if {![info exists count($kind)]} {
    set count($kind) 0
    set area($kind) 0.0
  }
  puts [format "census: %-14s %8d %12.0f" $kind $count($kind) $area($kind)]
  if {$kind ni {decap fill macro pad}} {
    incr total_count $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
  }
}
puts [format "census: %-14s %8d %12.0f" "standard cells" $total_count $total_area]
