# Scan shift and unknown-value simulations
# NETLIST names the netlist to simulate, by default the one that the flow writes last.

NETLIST ?= build/flow/final.v

.PHONY: scan-sim scan-sim-negative xprop-sim xprop-sim-negative

# Shift a pattern through every chain, then capture once
scan-sim:
	NETLIST=$(NETLIST) tests/scan/run.sh

# Break one chain link and one scan enable, each of which must fail scan-sim
scan-sim-negative:
	NETLIST=$(NETLIST) tests/scan/negative.sh

# Check the control outputs after reset on the RTL and the netlist
xprop-sim:
	NETLIST=$(NETLIST) tests/xprop/run.sh

# Force rd_acq unknown, which must fail xprop-sim
xprop-sim-negative:
	tests/xprop/negative.sh
