#!/usr/bin/env bash
# Run a short mixed test and the length-rule test under Icarus
set -u
build=$1
passed=0
failed=0

for run in "mixed 3" "odd 4" "length 5"; do
  set -- $run
  log="$build/logs/icarus_$1.log"
  mkdir -p "$build/logs"
  vvp -n "$build/icarus_tb" +test=$1 +seed=$2 +sectors=2 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS icarus test=$1 seed=$2"
  else
    failed=$((failed + 1))
    echo "FAIL icarus test=$1 seed=$2 (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
