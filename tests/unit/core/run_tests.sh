#!/usr/bin/env bash
# Build and run the core unit benches with Verilator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/core"
stdcell="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
rtl_dir="${RTL_DIR:-$root/rtl}"
kit="$stdcell/sg13g2_stdcell.v $stdcell/sg13g2_udp.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
wrappers="$rtl_dir/clock_gate.sv $rtl_dir/synchronizer.sv $rtl_dir/reset_synchronizer.sv $rtl_dir/sram_256x32.sv"
core="$rtl_dir/rd_fifo.sv $rtl_dir/bank_port.sv $rtl_dir/receive_writer.sv $rtl_dir/decode_ctl.sv $rtl_dir/buffer_ctl.sv $rtl_dir/corrector.sv $rtl_dir/sector_status.sv $rtl_dir/ob_streamer.sv"
flags="--binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps"
tag="${TAG:-rtl}"
failed=0

run_bench() {
  local bench=$1
  local dir="$build/$tag/$bench"
  echo "== $bench: building in $dir"
  mkdir -p "$dir"
  if ! verilator $flags --top-module "$bench" -Mdir "$dir/obj" \
      "$root/tests/unit/core/$bench.sv" $wrappers $core $kit > "$dir/build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $dir/build.log"
    failed=1
    return
  fi
  echo "== $bench: running"
  "$dir/obj/V$bench" | tee "$dir/run.log"
  if ! grep -q "^PASS $bench" "$dir/run.log"; then
    failed=1
  fi
}

for bench in ${BENCHES:-tb_rd_fifo tb_core}; do
  run_bench "$bench"
done

if [ $failed -ne 0 ]; then
  echo "core unit benches: FAIL"
  exit 1
fi
echo "core unit benches: PASS"
