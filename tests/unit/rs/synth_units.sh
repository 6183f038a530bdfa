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

# Register copies, as a name pattern and the number expected in each netlist
declare -A copies
copies[syndrome]="g_syndrome\\[[0-9]+\\]\\.first_word:16 g_read\\[[0-9]+\\]\\.lane_select\\[[01]\\]:32"
copies[bm_solver]="update_cycle\\[[0-9]+\\]:17 load_window\\[[0-9]+\\]:17 gamma_operand\\[[0-9]+\\]:17
  auxiliary_operand_select\\[[0-9]+\\]:17 initialize_locator\\[[0-9]+\\]:17 in_discrepancy\\[[0-9]+\\]:3
  g_chunk\\[[0-9]+\\]\\.searching:15 g_group\\[[0-9]+\\]\\.partial\\[[0-9]+\\]:64
  g_lookup\\[[01]\\]\\.found_index\\[[0-9]\\]:14"
copies[chien_forney]="g_term\\[[0-9]+\\]\\.term_load:17"
copies[rs_datapath]="${copies[syndrome]} ${copies[bm_solver]} ${copies[chien_forney]}"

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

  # Count the register copies that synthesis must keep apart
  lost=0
  for entry in ${copies[$unit]}; do
    IFS=: read -r pattern expected <<< "$entry"
    found=$(grep -cE "^ *sg13g2_dfrbpq_1 \\\\(u_[a-z_]+\\.)?$pattern\\$" "$dir/$unit.v")
    echo "  copies $pattern: $found of $expected"
    if [ "$found" -ne "$expected" ]; then
      lost=$((lost + 1))
    fi
  done

  # Place and time
  echo "place and time $unit"
  if ! UNIT=$unit UNIT_DIR=$dir openroad -no_splash -exit "$here/unit_timing.tcl" > "$dir/timing.log" 2>&1 \
      || ! grep -q "^endpoints failing" "$dir/timing.log"; then
    echo "FAIL $unit: timing did not finish (see $dir/timing.log)"
    failed=$((failed + 1))
    continue
  fi
  grep -E "^worst slack max|^tns|^endpoints|^registers" "$dir/timing.log" | sed 's/^/  /'
  sed -n '/^largest register fanouts/,/^registers driving/p' "$dir/timing.log" | sed -n '2,4p'

  # Pass at 0.5 ns of slack or more on every endpoint and no register over 32 loads
  below=$(sed -n 's/^endpoints below 0.5 ns of slack: //p' "$dir/timing.log")
  over=$(sed -n 's/^registers driving over 32 loads: //p' "$dir/timing.log")
  if [ "$below" = 0 ] && [ "$over" = 0 ] && [ "$lost" = 0 ]; then
    echo "PASS $unit"
    passed=$((passed + 1))
  else
    echo "FAIL $unit: $below endpoints below 0.5 ns, $over registers over 32 loads, $lost kinds of copy merged (see $dir/timing.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
