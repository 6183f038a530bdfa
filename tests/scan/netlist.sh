#!/bin/sh
# Netlist to simulate
set -eu

netlist=$1

# Print the path alone on stdout, which the callers read, and every message on stderr
if [ ! -f "$netlist" ]; then
  echo "netlist: FAIL $netlist not found; run the flow first (make -C flow finish)" >&2
  exit 1
fi
echo "$netlist"
