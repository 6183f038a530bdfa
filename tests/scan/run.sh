#!/bin/sh
# Scan shift simulation of the chip netlist
set -eu
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/flow/final.v}
out=${SCAN_SIM_OUT:-build/scan_sim}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/chains.args" "$out/sram_shadow.mem" "$out/scan.log" "$out/capture_unknown.txt"
start=$(date +%s)

# Take the final netlist
netlist=$(tests/scan/netlist.sh "$netlist" "$out")
echo "scan: netlist $netlist"

# Generate cell models from Liberty
CELL_MODELS=$out/cells.v yosys -q -l "$out/cell_models.log" -c tests/scan/cell_models.tcl > /dev/null || {
  echo "scan: FAIL cell model generation, see $out/cell_models.log"
  exit 1
}

# Trace the chains in the netlist
tclsh tests/scan/trace_chains.tcl "$netlist" "$out" | tee "$out/trace.log"
grep -q "^trace: every one of" "$out/trace.log" || {
  echo "scan: FAIL chain trace"
  exit 1
}

# Build and run the bench
echo "scan: building with Icarus"
iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$out/scan_tb.vvp" \
  tests/scan/sim_cells.v "$out/cells.v" tests/scan/bondpad.v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" tests/scan/scan_tb.sv > "$out/build.log" 2>&1 || {
  grep -v sorry "$out/build.log" | head -n 20
  echo "scan: FAIL build"
  exit 1
}
echo "scan: running, log in $out/scan.log"
timeout 900 vvp -n "$out/scan_tb.vvp" $(cat "$out/chains.args") +sram_shadow="$out/sram_shadow.mem" \
  +unknown_list="$out/capture_unknown.txt" > "$out/scan.log" 2>&1 || true
grep "^scan:" "$out/scan.log"

# Name the flops that captured unknown values
if [ -s "$out/capture_unknown.txt" ]; then
  echo "scan: flops unknown after capture (first 10)"
  head -n 10 "$out/capture_unknown.txt" | while read -r chain position value; do
    echo "  chain $chain position $position: $(sed -n "${position}p" "$out/chain_$chain.txt")"
  done
fi
echo "scan: $(( $(date +%s) - start )) s"

if ! tail -n 2 "$out/scan.log" | grep -q "^scan: PASS" || grep -q -i -e "error" -e "FAIL" "$out/scan.log"; then
  echo "scan: FAIL"
  exit 1
fi
echo "scan: PASS"
