#!/usr/bin/env bash
# Quick cell count of the read path and its units at the slow corner
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/read"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
mkdir -p "$build"
cd "$root"

sources="rtl/mark_search.sv rtl/flywheel.sv rtl/read_ctl.sv rtl/sync_detect.sv rtl/rll_decode.sv rtl/id_check.sv rtl/packer.sv rtl/read_path.sv"

for top in read_path mark_search flywheel read_ctl sync_detect rll_decode id_check packer; do
  echo "synthesizing $top"
  yosys -q -l "$build/size_$top.log" -p "
    read_slang $sources --top $top
    synth -flatten -top $top
    dfflibmap -liberty $liberty
    abc -liberty $liberty
    opt_clean
    tee -o $build/size_$top.txt stat -liberty $liberty
  " > /dev/null
  cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$build/size_$top.txt" | awk '{print $1}')
  area=$(grep -E 'Chip area' "$build/size_$top.txt" | awk '{print $NF}')
  flops=$(grep -E 'sg13g2_dfrbp' "$build/size_$top.txt" | awk '{sum += $1} END {print sum + 0}')
  printf "%-12s %6s cells %6s flip-flops %10s um2\n" "$top" "$cells" "$flops" "$area"
done
