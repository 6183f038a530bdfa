#!/bin/sh
# Equivalence proof of the read path with and without the CONFIRM exit
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
source=${FORMAL_SOURCE:-$root/tests/formal}
out=${FORMAL_OUT:-$root/build/formal}
tasks=${FORMAL_TASKS:-prove sector}
mkdir -p "$out"

# Run from the proof's own directory, because sby takes its file paths from there
cd "$source"

# Run each task and judge it by its own summary
failed=0
for task in $tasks; do
  echo "formal: running $task"
  start=$(date +%s)
  status=0
  timeout 900 sby -f -d "$out/$task" read_path.sby "$task" > "$out/$task.log" 2>&1 || status=$?
  grep -E "summary: +(engine_0|failed|successful)" "$out/$task.log" | sed "s/^.*summary: */formal $task: /" || true
  if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/$task.log"; then
    echo "formal $task: PASS in $(( $(date +%s) - start )) s, log in $out/$task.log"
  else
    echo "formal $task: FAIL (exit $status) in $(( $(date +%s) - start )) s, log in $out/$task.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "formal: FAIL"
  exit 1
fi
echo "formal: PASS"
