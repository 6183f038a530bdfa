#!/bin/sh
# Chip smoke test
set -eu

cd "$(dirname "$0")/../../.."
build=build/spi/chip_smoke
mkdir -p "$build"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

echo "smoke: building chip_smoke_tb with Verilator"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module chip_smoke_tb -Mdir "$build/obj" -o chip_smoke \
  tests/unit/chip_smoke/chip_smoke.vlt \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  rtl/gf_pkg.sv $(ls rtl/*.sv | grep -v rtl/gf_pkg.sv) \
  tests/unit/chip_smoke/chip_smoke_tb.sv > "$build/build.log" 2>&1 || {
  grep -E '%Error' "$build/build.log" | head -n 20
  exit 1
}

echo "smoke: running, log in $build/chip_smoke.log"
"$build/obj/chip_smoke" | tee "$build/chip_smoke.log"
tail -n 5 "$build/chip_smoke.log" | grep -q '^BENCH PASS'
