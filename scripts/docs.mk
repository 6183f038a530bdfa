# Generated documents
# SPARES_ODB names the database that the spare-cell map is read from.

SPARES_ODB ?= build/flow/final.odb
SPARES_DIR := build/spares_doc

.PHONY: spares-doc

# Measure the farthest row site, then write the map and its picture from the same database
# The check exits 1 on a miss, and the map then records its FAIL, so only a log without a verdict
# stops the map.
spares-doc:
	@mkdir -p $(SPARES_DIR)
	CHECK_ODB=$(SPARES_ODB) openroad -exit -no_splash scripts/check_spares.tcl > $(SPARES_DIR)/check_spares.log 2>&1 || true
	@grep "^check" $(SPARES_DIR)/check_spares.log || true
	SPARES_ODB=$(SPARES_ODB) SPARES_CHECK_LOG=$(SPARES_DIR)/check_spares.log \
	  openroad -exit -no_splash scripts/spares.tcl

# Picture of core_clk's arrival at its sinks
# The clock tree check writes every sink's place and arrival; a miss of its targets is recorded in
# its log and does not stop the picture.
CLOCK_PICTURE_ODB ?= build/flow/final.odb
CLOCK_PICTURE_DIR := build/clock_picture

.PHONY: clock-picture

clock-picture:
	@mkdir -p $(CLOCK_PICTURE_DIR)
	CHECK_ODB=$(CLOCK_PICTURE_ODB) CLOCK_ARRIVALS=$(CLOCK_PICTURE_DIR)/arrivals.txt BUILD_DIR=$(CLOCK_PICTURE_DIR) \
	  FLOW_THREADS=2 SDC_FILE=flow/scarba_func.sdc openroad -exit -no_splash scripts/check_clock_tree.tcl \
	  > $(CLOCK_PICTURE_DIR)/check_clock_tree.log 2>&1 || true
	@grep "^check clock_tree" $(CLOCK_PICTURE_DIR)/check_clock_tree.log
	@test -s $(CLOCK_PICTURE_DIR)/arrivals.txt || (echo "clock-picture: FAIL, no arrivals written"; exit 1)
	$(PYTHON_EXE) scripts/clock_picture.py $(CLOCK_PICTURE_DIR)/arrivals.txt core_clk runs/clock_arrival.png
	@test $$(stat -c %s runs/clock_arrival.png) -lt 153600 || (echo "clock-picture: FAIL runs/clock_arrival.png is 150 KB or more"; exit 1)
