#!/bin/sh
# Scan simulation on broken netlists, each of which must fail
set -eu
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/flow/final.v}
out=build/scan_sim/negative
mkdir -p "$out"
netlist=$(tests/scan/netlist.sh "$netlist" "$out")

# Trace the good netlist for its chain order
tclsh tests/scan/trace_chains.tcl "$netlist" "$out" > "$out/trace.log"
grep -q "^trace: every one of" "$out/trace.log" || {
  cat "$out/trace.log"
  echo "negative: FAIL the netlist $netlist does not trace"
  exit 1
}

# Break chain 2 in each way and expect the named failure
# The gate break leaves chain 2's scan_out gate held by a constant instead of test_mode.
failed=0
for case in "link:^trace: FAIL 1 scan flops on no chain" "enable:^scan: FAIL chain 2 does not shift" \
    "gate:^trace: FAIL chain 2 breaks 0 flops before scan_out\[2\], at gate scan_out_gate_2 held by"; do
  mode=${case%%:*}
  expected=${case#*:}
  tclsh tests/scan/break_chain.tcl "$netlist" "$out/chain_2.txt" "$out/sram_shadow.mem" 2 "$mode" \
    "$out/broken_$mode.v"
  if NETLIST=$out/broken_$mode.v SCAN_SIM_OUT=$out/$mode tests/scan/run.sh > "$out/$mode.log" 2>&1; then
    echo "negative: FAIL the $mode break passed the scan check"
    failed=1
  elif grep -q "$expected" "$out/$mode.log"; then
    echo "negative: the $mode break fails the scan check as it should"
    grep -e "^trace: FAIL" -e "^scan: FAIL" -e "^scan: chain 2" "$out/$mode.log" | sed 's/^/  /'
  else
    echo "negative: FAIL the $mode break failed for another reason, see $out/$mode.log"
    tail -n 5 "$out/$mode.log"
    failed=1
  fi
done
[ $failed -eq 0 ]
