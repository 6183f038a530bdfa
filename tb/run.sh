#!/bin/sh
# Build the chip testbench and run its tests

set -e
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${TB_OUT:-build/tb}
mkdir -p $out

# The macro pin monitor binds into the SRAM macros and the reset monitor into rd_fifo. A sign-off bench
# may not reach inside the design, so the monitors are built only here and each run is told to expect them.
monitor="tb/macro_pin_monitor.sv tb/rd_fifo_reset_monitor.sv"

if [ -z "$NOBUILD" ]; then
  echo "building the testbench in $out/obj"
  verilator --binary --timing -j 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Wno-SPECIFYIGN -Wno-ASSIGNIN \
    --x-initial unique --x-assign unique -O1 \
    -DFUNCTIONAL -DUNIT_DELAY= -Itb -Irtl \
    --top-module scarba_tb --Mdir $out/obj -o scarba_tb \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg.sv$') \
    tb/scarba_code_pkg.sv tb/scarba_model_pkg.sv tb/scarba_tb.sv $monitor \
    > $out/build.log 2>&1 || { grep -m 5 '%Error' $out/build.log; exit 1; }
fi

if [ $# -gt 0 ]; then
  runs="$*"
else
  runs="workload limits coast,false_mark slip,open spi config reset_read reset_core reset_all defect,id_copies \
model_case+case=clean,limit,beyond model_case+case=slip,cut,coast \
config_stopped coast_early coast_am1_damaged am_split_cycle coast_shift_id coast_shift_vfo resync_mark fifo_reset_phase"
fi

failed=0
for run in $runs; do
  test=${run%%+*}
  extra=""
  case $run in
    *+*) extra="+${run#*+}" ;;
  esac
  log=$out/$(echo "$run" | tr '+=,' '___').log
  start=$(date +%s.%N)
  $out/obj/scarba_tb +verilator+seed+1 +test=$test $extra +macro_pins +fifo_monitor +period_ns=7.299 > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' $log | tail -n 1)
  printf '%-36s %-11s %5.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -m 1 ' passed, ' $log)"
  if [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $log; then
    failed=$((failed + 1))
  fi
done
echo "$failed run(s) failed"
[ $failed -eq 0 ]
