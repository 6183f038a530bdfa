# Project layout checks
# Run from the repository root. Each check prints a line "check NAME: ... PASS|FAIL", and every
# check runs even when an earlier one fails.

CHECK_ODB ?= build/flow/final.odb
CHECK_THREADS ?= 1
CHECK_DIR := build/project_checks
PROJECT_CHECKS := utilization clock_tree clock_tree_shift transition spares decap bus_window
CHECK_ENV := CHECK_ODB=$(CHECK_ODB) BUILD_DIR=build/flow FLOW_THREADS=$(CHECK_THREADS) SDC_FILE=flow/scarba_func.sdc

.PHONY: project-checks project-checks-negative

# Pass a check only on a zero exit and its own PASS line
project-checks:
	@mkdir -p $(CHECK_DIR)
	@failed=""; for check in $(PROJECT_CHECKS); do \
	  log=$(CHECK_DIR)/$$check.log; \
	  if $(CHECK_ENV) openroad -exit -no_splash scripts/check_$$check.tcl > $$log 2>&1 \
	    && grep -q "^check $$check: .* PASS$$" $$log; then :; else failed="$$failed $$check"; fi; \
	  grep "^check" $$log; \
	  grep -q "^check $$check: " $$log || echo "check $$check: FAIL, no verdict, see $$log"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi

project-checks-negative:
	@mkdir -p $(CHECK_DIR)
	@status=0; $(CHECK_ENV) NEGATIVE_DIR=$(CHECK_DIR)/negative openroad -exit -no_splash scripts/negative_layout.tcl \
	  > $(CHECK_DIR)/negative.log 2>&1 || status=1; \
	grep "^negative" $(CHECK_DIR)/negative.log; exit $$status
