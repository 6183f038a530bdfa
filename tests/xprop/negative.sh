#!/bin/sh
# Unknown-value simulation with a port forced unknown, which must fail
set -eu
cd "$(dirname "$0")/../.."

out=build/xprop_sim/negative
mkdir -p "$out"

# Force rd_acq unknown for four cycles in the RTL run
if XPROP_TARGETS=rtl XPROP_FORCE=rd_acq XPROP_SIM_OUT=$out tests/xprop/run.sh > "$out/run.log" 2>&1; then
  echo "negative: FAIL rd_acq forced unknown passed the check"
  exit 1
fi
if ! grep -q "FAIL rd_acq *unknown in" "$out/run.log"; then
  echo "negative: FAIL the forced run failed for another reason, see $out/run.log"
  tail -n 5 "$out/run.log"
  exit 1
fi
echo "negative: rd_acq forced unknown fails the check as it should"
grep -e "FAIL" -e "rd_acq is" "$out/run.log" | sed 's/^/  /'
