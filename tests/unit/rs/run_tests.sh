#!/usr/bin/env bash
# Run every test at every lane count and summarize
set -u
build=$1
lanes=$2
tests=$3
seeds=$4
passed=0
failed=0
mkdir -p "$build/logs"

for n in $lanes; do
  for t in $tests; do
    for s in $seeds; do
      log="$build/logs/lanes${n}_${t}_seed${s}.log"
      "$build/obj_$n/rs_tb" +test=$t +seed=$s > "$log" 2>&1
      if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "PASS lanes=$n test=$t seed=$s, $(grep "group cycles, worst" "$log")"
      else
        failed=$((failed + 1))
        echo "FAIL lanes=$n test=$t seed=$s (see $log)"
        grep ERROR "$log" | head -5
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
