#!/usr/bin/env bash
# Build and run the read path unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/read"
mkdir -p "$build"
cd "$root"

sources=(
  rtl/mark_search.sv
  rtl/flywheel.sv
  rtl/read_ctl.sv
  rtl/sync_detect.sv
  rtl/rll_decode.sv
  rtl/id_check.sv
  rtl/packer.sv
  rtl/read_path.sv
)

# Let another copy of the sources stand in, one file at a time
for i in "${!sources[@]}"; do
  name=$(basename "${sources[$i]}")
  if [ -n "${READ_OVERRIDE:-}" ] && [ -f "$READ_OVERRIDE/$name" ]; then
    echo "using $READ_OVERRIDE/$name"
    sources[$i]="$READ_OVERRIDE/$name"
  fi
done

echo "building the read path bench in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module read_path_tb -Mdir "$build/obj" -o read_path_tb \
  "${sources[@]}" tests/unit/read/read_path_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "BUILD FAILED"
  exit 1
}

tests=(${READ_TESTS:-phases ids erasures coast slips cut nods tie abort reset confirm confirm_late confirm_blocked confirm_am_window confirm_race damaged damaged_two damaged_all coast_wide_am1 coast_wide_split coast_wide_late coast_wide_early coast_wide_early_14})
failed=0
for test in "${tests[@]}"; do
  echo "running $test"
  "$build/obj/read_path_tb" +test="$test" +seed="${SEED:-1}" > "$build/$test.log" 2>&1 || true
  grep -E "^(sector .* word|FIGURE|BENCH)" "$build/$test.log" | head -20 || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -1)" != "BENCH PASS" ]; then
    echo "$test failed, see $build/$test.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "all ${#tests[@]} read path tests passed"
else
  echo "$failed of ${#tests[@]} read path tests failed"
  exit 1
fi
