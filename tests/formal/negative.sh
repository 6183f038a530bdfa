#!/bin/sh
# Equivalence proof against a reference that leaves CONFIRM for TRACK, which must fail
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=$root/build/formal_mutant
rm -rf "$mutant"
mkdir -p "$mutant"

# Copy the proof and point it at the checkout's RTL
cp "$root"/tests/formal/*.sv "$mutant/"
sed "s#^\.\./\.\./rtl/#$root/rtl/#" "$root/tests/formal/read_path.sby" > "$mutant/read_path.sby"

# Move the reference to TRACK when the third AM window closes empty
sed -i "s/^\( *\)end else if (confirm && am_last_missing) begin$/&\n\1  status_track <= 1'b1;/" \
  "$mutant/flywheel_last_missing.sv"
if ! grep -A1 "confirm && am_last_missing" "$mutant/flywheel_last_missing.sv" | grep -q "status_track <= 1'b1;"; then
  echo "negative: FAIL the mutation did not apply"
  exit 1
fi

if FORMAL_SOURCE=$mutant FORMAL_OUT=$mutant/runs "$root/tests/formal/run.sh" > "$mutant/run.log" 2>&1; then
  echo "negative: FAIL the mutated reference passed the proof"
  exit 1
fi
sed 's/^/  /' "$mutant/run.log"

# Expect a trace from reset to a status_track difference, and no proof
line=$(sed -n 's/^.*failed assertion .* at read_path_miter\.sv:\([0-9]*\)\..*step.*$/\1/p' "$mutant/runs/sector.log" | head -n 1)
if [ -z "$line" ] || ! sed -n "${line}p" "$mutant/read_path_miter.sv" | grep -q "reference_status_track == revised_status_track"; then
  echo "negative: FAIL the sector run did not fail on status_track, see $mutant/runs/sector.log"
  exit 1
fi
if grep -q "DONE (PASS" "$mutant/runs/prove.log"; then
  echo "negative: FAIL the proof passed, see $mutant/runs/prove.log"
  exit 1
fi
echo "negative: the mutated reference fails the proof as it should"
