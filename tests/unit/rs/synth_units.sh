#!/usr/bin/env bash
# Synthesis, placement and timing of each datapath unit
set -u
root=$1
build=$2
units=${3:-syndrome bm_solver chien_forney rs_datapath}
here=$root/tests/unit/rs
common="$root/rtl/gf_pkg.sv $root/rtl/gf_multiplier.sv $root/rtl/gf_inverse.sv $root/rtl/clock_gate.sv"
passed=0
failed=0

for unit in $units; do
  dir=$build/synth/$unit
  mkdir -p "$dir"
  if [ "$unit" = rs_datapath ]; then
    files="$common $root/rtl/syndrome.sv $root/rtl/bm_solver.sv $root/rtl/chien_forney.sv $here/rs_datapath.sv"
  else
    files="$common $root/rtl/$unit.sv"
  fi

  # Synthesize
  echo "synthesize $unit"
  if ! UNIT=$unit UNIT_DIR=$dir UNIT_FILES="$files" yosys -q -l "$dir/yosys.log" -c "$here/unit_synth.tcl" > /dev/null 2>&1; then
    echo "FAIL $unit: synthesis (see $dir/yosys.log)"
    failed=$((failed + 1))
    continue
  fi
  grep -E "cells$|sg13g2_dfrbpq_1|Chip area" "$dir/$unit.stat" | sed 's/^/  /'

  # Place and time
  echo "place and time $unit"
  if ! UNIT=$unit UNIT_DIR=$dir openroad -no_splash -exit "$here/unit_timing.tcl" > "$dir/timing.log" 2>&1 \
      || ! grep -q "^endpoints failing" "$dir/timing.log"; then
    echo "FAIL $unit: timing did not finish (see $dir/timing.log)"
    failed=$((failed + 1))
    continue
  fi
  grep -E "^worst slack|^tns|^endpoints|^registers" "$dir/timing.log" | sed 's/^/  /'
  sed -n '/^largest register fanouts/,/^registers driving/p' "$dir/timing.log" | sed -n '2,4p'

  # Pass at 0.5 ns of slack or more on every endpoint and no register over 32 loads
  below=$(sed -n 's/^endpoints below 0.5 ns of slack: //p' "$dir/timing.log")
  over=$(sed -n 's/^registers driving over 32 loads: //p' "$dir/timing.log")
  if [ "$below" = 0 ] && [ "$over" = 0 ]; then
    echo "PASS $unit"
    passed=$((passed + 1))
  else
    echo "FAIL $unit: $below endpoints below 0.5 ns, $over registers over 32 loads (see $dir/timing.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
