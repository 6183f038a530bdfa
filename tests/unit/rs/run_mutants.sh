#!/usr/bin/env bash
# Break one constant or condition at a time and expect the bench to fail
set -u
root=$1
build=$2
only=${3:-}
tests="mixed errors erasures f15e1 beyond_errors length"
caught=0
missed=0

# Each entry: lane count, file, text to find, replacement
mutants=(
  "8@gf_pkg.sv@9'h11D@9'h11B"
  "8@syndrome.sv@gf_pkg::gf_power(i)@gf_pkg::gf_power(i + 1)"
  "8@syndrome.sv@input_block == 7'd119@input_block == 7'd118"
  "8@bm_solver.sv@<= 6'(iteration) + 6'(erasures) - 6'd1@< 6'(iteration) + 6'(erasures) - 6'd1"
  "8@bm_solver.sv@> 7'd16 + 7'(erasures)@> 7'd17 + 7'(erasures)"
  "8@bm_solver.sv@(length != solution_degree) || @"
  "8@bm_solver.sv@gf_pkg::gf_power(119 - k)@gf_pkg::gf_power(118 - k)"
  "8@chien_forney.sv@FIRST_EXPONENT = 136@FIRST_EXPONENT = 135"
  "8@chien_forney.sv@assign stall = a_valid && more_roots;@assign stall = 1'b0;"
  "13@chien_forney.sv@< 8'd120@< 8'd128"
  "8@chien_forney.sv@!draining && solver_idle@solver_idle"
  "8@syndrome.sv@&& !input_valid && !syndrome_valid@&& !syndrome_valid"
  "8@gf_pkg.sv@COMPOSITE_LAMBDA = 4'h9@COMPOSITE_LAMBDA = 4'h8"
  "8@bm_solver.sv@load_lane <= load_lane + 2'd1;@load_lane <= lane;"
  "8@bm_solver.sv@assign chunk_taken[c] = chunk_any[c] && !chunk_below;@assign chunk_taken[c] = chunk_any[c];"
  "8@bm_solver.sv@chunk_any[c] <= chunk_taken[c] ? others_pending : chunk_any[c];@chunk_any[c] <= chunk_any[c];"
  "8@bm_solver.sv@ && !found_valid && !locate_first@ && !locate_first"
  "8@bm_solver.sv@(state == LOCATE) && locate_first;@(state == LOCATE);"
  "8@bm_solver.sv@in_discrepancy[c] <= discrepancy_next;@in_discrepancy[c] <= 1'b0;"
  "8@bm_solver.sv@|| (state == UPDATE && last_iteration)@"
  "8@chien_forney.sv@term_load <= !loaded_next && !searching_next;@term_load <= !loaded_next;"
  "8@syndrome.sv@first_word <= (word_block == 7'd0);@first_word <= (word_block == 7'd1);"
  "8@syndrome.sv@lane_select <= syndrome_lane;@lane_select <= 2'd0;"
)

for index in "${!mutants[@]}"; do
  if [ -n "$only" ] && ! [[ " $only " == *" $index "* ]]; then
    continue
  fi
  IFS='@' read -r lanes file find replace <<< "${mutants[$index]}"
  dir=$build/mutant_$index
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/gf_pkg.sv "$root"/rtl/gf_multiplier.sv "$root"/rtl/gf_inverse.sv \
     "$root"/rtl/syndrome.sv "$root"/rtl/bm_solver.sv "$root"/rtl/chien_forney.sv "$dir/rtl/"

  # Apply the change and make sure it took
  FIND="$find" REPLACE="$replace" perl -0pi -e 's/\Q$ENV{FIND}\E/$ENV{REPLACE}/' "$dir/rtl/$file"
  if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
    echo "mutant $index: pattern not found in $file"
    missed=$((missed + 1))
    continue
  fi

  make -s -C "$root/tests/unit/rs" RTL_DIR="$dir/rtl" BUILD="$dir" "$dir/obj_$lanes/rs_tb" > /dev/null 2>&1
  failed_runs=""
  for t in $tests; do
    if ! "$dir/obj_$lanes/rs_tb" +test=$t +seed=1 2>&1 | grep -q "^BENCH PASS"; then
      failed_runs="$failed_runs $t"
    fi
  done
  if [ -n "$failed_runs" ]; then
    caught=$((caught + 1))
    echo "mutant $index caught ($file: $find -> $replace) by:$failed_runs"
  else
    missed=$((missed + 1))
    echo "mutant $index MISSED ($file: $find -> $replace)"
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
