# Scarba-ODC build and checks
# Every result lands in build/. 'make ci' is the test command that continuous integration runs.

SIGNOFF_CONFIG := signoff/scarba.toml
FLOW_THREADS ?= 8
export FLOW_THREADS

include model/model.mk

.PHONY: all ci unit bench function early flow synth floorplan place groute check-floorplan \
  check-negative constraints signoff clean

all: ci

# Unit benches of each part of the design
unit:
	make -C tests/unit/rs
	tests/unit/read/run.sh
	tests/unit/core/run_tests.sh
	tests/unit/spi/run.sh
	tests/unit/chip_smoke/run.sh

# Top-level bench, coverage and mutants through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function

# Physical flow stages
synth floorplan place groute constraints picture:
	make -C flow $@

flow: groute constraints

check-floorplan check-negative:
	make -C flow $@

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff_early

ci: model-test function place constraints early check-floorplan check-negative

# Whole sign-off of the finished layout
signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff

clean:
	rm -rf build/*
