#!/bin/sh
# Unknown-value simulation after reset, on the RTL and the chip netlist
set -eu
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/flow/final.v}
out=${XPROP_SIM_OUT:-build/xprop_sim}
targets=${XPROP_TARGETS:-rtl netlist}
force=${XPROP_FORCE:+"+force_unknown=$XPROP_FORCE"}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
kit_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Build and run the bench on one design, and judge its log
failed=0
run_bench() {
  target=$1
  shift
  rm -f "$out/$target.log"
  echo "xprop: building $target with Icarus"
  if ! iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$out/$target.vvp" $kit_models "$@" \
      tests/xprop/xprop_tb.sv > "$out/${target}_build.log" 2>&1; then
    grep -v sorry "$out/${target}_build.log" | head -n 20
    echo "xprop: FAIL $target build"
    failed=1
    return
  fi
  start=$(date +%s)
  timeout 600 vvp -n "$out/$target.vvp" $force > "$out/$target.log" 2>&1 || true
  grep "^xprop:" "$out/$target.log" | sed "s/^xprop:/xprop $target:/"
  echo "xprop $target: $(( $(date +%s) - start )) s, log in $out/$target.log"
  if ! tail -n 2 "$out/$target.log" | grep -q "^xprop: PASS" || grep -q -i -e "error" -e "FAIL" "$out/$target.log"; then
    echo "xprop $target: FAIL"
    failed=1
  else
    echo "xprop $target: PASS"
  fi
}

for target in $targets; do
  case $target in
    rtl)
      # Elaborate the RTL that design.json lists
      rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
      RTL_OUT=$out/rtl.v RTL_FILES=$rtl_files yosys -q -l "$out/elaborate.log" -c tests/xprop/elaborate.tcl \
        > /dev/null || {
        echo "xprop: FAIL RTL elaboration, see $out/elaborate.log"
        failed=1
        continue
      }
      run_bench rtl "$out/rtl.v"
      ;;
    netlist)
      # Take the final netlist
      if ! path=$(tests/scan/netlist.sh "$netlist" "$out"); then
        echo "xprop: FAIL no netlist"
        failed=1
        continue
      fi
      echo "xprop: netlist $path"
      run_bench netlist tests/scan/bondpad.v "$path"
      ;;
    *)
      echo "xprop: FAIL unknown target $target"
      failed=1
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "xprop: FAIL"
  exit 1
fi
echo "xprop: PASS"
