# Scarba-ODC build and checks
# Every result lands in build/. 'make ci' is the test command that continuous integration runs.

SIGNOFF_CONFIG := signoff/scarba.toml

include model/model.mk

.PHONY: all ci unit bench function early flow synth floorplan place groute finish gds timing \
  check-floorplan check-negative constraints signoff project-signoff clean views pinout pinout-check \
  pinout-check-negative extra-drc formal formal-negative

all: ci

include scripts/sim.mk
include scripts/checks.mk
include scripts/docs.mk
include scripts/views.mk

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Equivalence proof of the read path with and without the flywheel's removed CONFIRM exit, and the
# proof failing on a reference copy that really differs
formal:
	tests/formal/run.sh

formal-negative:
	tests/formal/negative.sh

# Physical flow stages
synth floorplan place groute finish gds timing constraints picture:
	make -C flow $@

flow: gds constraints

check-floorplan check-negative:
	make -C flow $@

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff_early

ci: model-test function place constraints early check-floorplan check-negative

# Whole sign-off of the finished layout, then the project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures.
# Every project check runs even when the command or an earlier check fails, and the target fails
# if any of them fails. The command's own lines are kept in build/signoff.log.
signoff: flow
	mkdir -p build; status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff > build/signoff.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" build/signoff.log; \
	make project-signoff || status=1; make views || status=1; exit $$status

# The kit's extra DRC rules, with the main ones, on the GDS of the last flow run; over an hour on
# this die, so not part of make signoff (signoff/scarba_extra_rules.toml)
extra-drc: gds
	mkdir -p build; signoff run signoff/scarba_extra_rules.toml --only drc --out build/extra_drc \
	  > build/extra_drc.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" build/extra_drc.log; exit $$status

project-signoff:
	status=0; \
	for target in project-checks scan-sim xprop-sim; do make $$target || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
