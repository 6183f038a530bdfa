#!/bin/sh
# SPI register unit tests
set -eu

cd "$(dirname "$0")/../../.."
build=build/spi
mkdir -p "$build"

rtl="rtl/spi_regs.sv rtl/status_snapshot.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv"
bench=tests/unit/spi/spi_regs_tb.sv
loader=rtl/config_sync.sv
name=spi_regs_tb

# Build against a config_sync that also loads during transfers, which the bench must reject
if [ "${1:-}" = "--broken" ]; then
  name=spi_regs_tb_broken
  loader=$build/config_sync_broken.sv
  echo "spi: writing a config_sync that ignores the SPI select to $loader"
  sed 's/end else if (select_idle) begin/end else begin/' rtl/config_sync.sv > "$loader"
  if cmp -s rtl/config_sync.sv "$loader"; then
    echo "spi: the broken copy is unchanged"
    exit 1
  fi
fi

echo "spi: building $name with Verilator"
verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique \
  --top-module spi_regs_tb -Mdir "$build/obj_$name" -o "$name" \
  $rtl "$loader" "$bench" > "$build/$name.build.log" 2>&1 || {
  tail -n 30 "$build/$name.build.log"
  exit 1
}

if [ "$name" = spi_regs_tb_broken ]; then
  echo "spi: running $name, log in $build/$name.log"
  "$build/obj_$name/$name" | tee "$build/$name.log" | grep -E '^spi:|ERROR|^BENCH'
  if grep -q '^BENCH FAIL' "$build/$name.log"; then
    echo "spi: the bench caught the broken config_sync"
    exit 0
  fi
  echo "spi: the bench missed the broken config_sync"
  exit 1
fi

status=0

# Run from flip-flops at zero, then from a random start state
for seed in 0 7 1234; do
  log=$build/$name.seed$seed.log
  echo "spi: running $name with start state seed $seed, log in $log"
  if [ "$seed" = 0 ]; then
    "$build/obj_$name/$name" | tee "$log" | grep -E '^spi:|ERROR|^BENCH'
  else
    "$build/obj_$name/$name" +verilator+rand+reset+2 +verilator+seed+$seed | tee "$log" | grep -E '^spi:|ERROR|^BENCH'
  fi
  tail -n 5 "$log" | grep -q '^BENCH PASS' || status=1
done

# Run four-state with Icarus
log=$build/$name.icarus.log
echo "spi: running $name with Icarus, log in $log"
iverilog -g2012 -o "$build/$name.vvp" -s spi_regs_tb $rtl "$loader" "$bench" > "$build/$name.icarus.build.log" 2>&1 || {
  tail -n 30 "$build/$name.icarus.build.log"
  exit 1
}
vvp -n "$build/$name.vvp" | tee "$log" | grep -E '^spi:|ERROR|^BENCH'
tail -n 5 "$log" | grep -q '^BENCH PASS' || status=1

if [ "$status" = 0 ]; then
  echo "spi: all runs pass"
else
  echo "spi: a run failed"
fi
exit "$status"
