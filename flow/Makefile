# Physical flow of scarba_chip
# Run from the repository root through 'make -C flow TARGET'. Every path below is relative to the
# root, and every output lands in build/flow.

ROOT := ..
BUILD_DIR ?= build/flow

# Every stage runs on the same thread count, so that a run repeats exactly
override FLOW_THREADS := 8

# RTL files from design.json, or every file in rtl/ until it exists
RTL_FILES ?= $(shell cd $(ROOT) && if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*.sv; fi)

export BUILD_DIR FLOW_THREADS RTL_FILES
export SDC_FILE := flow/scarba_func.sdc

OPENROAD := openroad -exit -no_splash
LOGS := $(BUILD_DIR)/logs
OUT := $(ROOT)/$(BUILD_DIR)

# Run a stage, keep its log and time, and stop on a Tcl error
define stage
	@mkdir -p $(ROOT)/$(LOGS) $(ROOT)/$(BUILD_DIR)/reports
	@echo "flow: $(1)"
	cd $(ROOT) && /usr/bin/time -f "$(1) %e s, %M KB" -o $(LOGS)/$(1).time \
	  $(OPENROAD) -log $(LOGS)/$(1).log flow/$(1).tcl > $(LOGS)/$(1).out \
	  || (grep -E "Error|ERROR" $(LOGS)/$(1).out; exit 1)
	@grep "^$(1):" $(OUT)/logs/$(1).log || true
	@cat $(OUT)/logs/$(1).time
endef

.PHONY: all synth floorplan scan pdn place cts shift_hold groute route eco trim finish timing constraints check-floorplan check-negative clean

all: groute constraints check-floorplan

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
scan: $(OUT)/scan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
shift_hold: $(OUT)/shift_hold.odb
groute: $(OUT)/groute.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
trim: $(OUT)/trim.odb
finish: $(OUT)/final.odb

# Stage inputs by content
# A kept build folder outlives the checkout, whose files all get new dates, so a stage depends on a
# stamp of its inputs' hashes instead of their dates. Each stamp holds the hashes of the stage's own
# files and the stamp of the stage before it, and is rewritten only when that text changes. The
# stage before is an order-only prerequisite: it is built when missing, but its date is not read.
STAMPS := $(OUT)/stamps
COMMON := setup.tcl wire_rc.tcl scarba_func.sdc
stamp_inputs_synth := synth.tcl $(addprefix $(ROOT)/,$(RTL_FILES))
stamp_inputs_floorplan := floorplan.tcl $(COMMON) $(STAMPS)/synth.stamp
stamp_inputs_scan := scan.tcl $(COMMON) $(STAMPS)/floorplan.stamp
stamp_inputs_pdn := pdn.tcl checks.tcl $(COMMON) $(STAMPS)/scan.stamp
stamp_inputs_place := place.tcl reset_tree.tcl scan_stitch.tcl report.tcl checks.tcl repair.tcl $(COMMON) $(STAMPS)/pdn.stamp
stamp_inputs_cts := cts.tcl clock_balance.tcl clock_slew.tcl report.tcl checks.tcl repair.tcl $(COMMON) $(STAMPS)/place.stamp
stamp_inputs_shift_hold := shift_hold.tcl repair.tcl checks.tcl scarba_shift.sdc $(COMMON) $(STAMPS)/cts.stamp
stamp_inputs_groute := groute.tcl report.tcl repair.tcl checks.tcl $(COMMON) $(STAMPS)/shift_hold.stamp
stamp_inputs_route := route.tcl $(COMMON) $(STAMPS)/groute.stamp
stamp_inputs_extract := extract.tcl $(COMMON) $(STAMPS)/route.stamp
stamp_inputs_eco := eco.tcl $(ROOT)/scripts/check_bus_window.tcl shift_hold_misses.tcl scarba_shift.sdc repair.tcl annotation.tcl checks.tcl $(COMMON) $(STAMPS)/extract.stamp
stamp_inputs_trim := trim.tcl extract_eco.tcl scan_hold_misses.tcl scarba_shift.sdc repair.tcl checks.tcl annotation.tcl $(COMMON) $(STAMPS)/eco.stamp
stamp_inputs_finish := finish.tcl rejoin.tcl wire_order.tcl report.tcl checks.tcl annotation.tcl $(COMMON) $(STAMPS)/trim.stamp

.PHONY: FORCE
FORCE:

$(STAMPS)/floorplan.stamp: $(STAMPS)/synth.stamp
$(STAMPS)/scan.stamp: $(STAMPS)/floorplan.stamp
$(STAMPS)/pdn.stamp: $(STAMPS)/scan.stamp
$(STAMPS)/place.stamp: $(STAMPS)/pdn.stamp
$(STAMPS)/cts.stamp: $(STAMPS)/place.stamp
$(STAMPS)/shift_hold.stamp: $(STAMPS)/cts.stamp
$(STAMPS)/groute.stamp: $(STAMPS)/shift_hold.stamp
$(STAMPS)/route.stamp: $(STAMPS)/groute.stamp
$(STAMPS)/extract.stamp: $(STAMPS)/route.stamp
$(STAMPS)/eco.stamp: $(STAMPS)/extract.stamp
$(STAMPS)/trim.stamp: $(STAMPS)/eco.stamp
$(STAMPS)/finish.stamp: $(STAMPS)/trim.stamp

# Rewrite a stamp only when its inputs' hashes change
$(STAMPS)/%.stamp: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(stamp_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(OUT)/synth.v: $(STAMPS)/synth.stamp
	@mkdir -p $(ROOT)/$(LOGS) $(ROOT)/$(BUILD_DIR)/reports
	@echo "flow: synth"
	cd $(ROOT) && /usr/bin/time -f "synth %e s, %M KB" -o $(LOGS)/synth.time \
	  yosys -c flow/synth.tcl > $(LOGS)/synth.log
	@cat $(OUT)/logs/synth.time
	@cat $(OUT)/reports/synth_cells.txt

$(OUT)/floorplan.odb: $(STAMPS)/floorplan.stamp | $(OUT)/synth.v
	$(call stage,floorplan)

$(OUT)/scan.odb: $(STAMPS)/scan.stamp | $(OUT)/floorplan.odb
	$(call stage,scan)

$(OUT)/pdn.odb: $(STAMPS)/pdn.stamp | $(OUT)/scan.odb
	$(call stage,pdn)

$(OUT)/place.odb: $(STAMPS)/place.stamp | $(OUT)/pdn.odb
	$(call stage,place)
	@cat $(OUT)/reports/place_summary.txt

$(OUT)/cts.odb: $(STAMPS)/cts.stamp | $(OUT)/place.odb
	$(call stage,cts)
	@cat $(OUT)/reports/cts_summary.txt
	cd $(ROOT) && TIMING_STAGE=cts SDC_FILE=flow/scarba_func.sdc \
	  $(OPENROAD) -log $(LOGS)/clock_slew_cts.log flow/clock_slew.tcl > /dev/null \
	  || (grep -E "Error|ERROR" $(LOGS)/clock_slew_cts.log; exit 1)
	@cat $(OUT)/reports/cts_clock_slew_typ.txt

$(OUT)/shift_hold.odb: $(STAMPS)/shift_hold.stamp | $(OUT)/cts.odb
	$(call stage,shift_hold)

$(OUT)/groute.odb: $(STAMPS)/groute.stamp | $(OUT)/shift_hold.odb
	$(call stage,groute)
	@grep -A9 "GRT-0096" $(OUT)/logs/groute.log
	@cat $(OUT)/reports/groute_summary.txt

$(OUT)/route.odb: $(STAMPS)/route.stamp | $(OUT)/groute.odb
	$(call stage,route)

$(OUT)/route_slow.spef: $(STAMPS)/extract.stamp | $(OUT)/route.odb
	$(call stage,extract)

$(OUT)/eco.odb: $(STAMPS)/eco.stamp | $(OUT)/route.odb $(OUT)/route_slow.spef
	$(call stage,eco)

$(OUT)/trim.odb: $(STAMPS)/trim.stamp | $(OUT)/eco.odb
	$(call stage,trim)

$(OUT)/final.odb: $(STAMPS)/finish.stamp | $(OUT)/trim.odb
	$(call stage,finish)
	$(call stage,rejoin)
	@cat $(OUT)/reports/final_summary.txt

# Report a stage at each corner and mode in sessions of one corner
# TIMING_PARASITICS=global_route reads every stage on the global router's estimate.
TIMING_STAGE ?= final
timing: $(OUT)/$(TIMING_STAGE).odb
	@for mode in func shift; do for corner in slow fast; do \
	  (cd $(ROOT) && TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=$$corner SDC_FILE=flow/scarba_$$mode.sdc \
	    $(OPENROAD) -log $(LOGS)/timing_$(TIMING_STAGE)_$${corner}_$$mode.log flow/timing.tcl > /dev/null) || exit 1; \
	  cat $(OUT)/reports/$(TIMING_STAGE)_$${corner}_scarba_$${mode}$(if $(TIMING_PARASITICS),_$(TIMING_PARASITICS)).txt; \
	done; done

# Read both modes on the placed design and fail on anything check_setup finds
constraints: $(OUT)/place.odb scarba_func.sdc scarba_shift.sdc
	@for mode in func shift; do \
	  echo "flow: constraints $$mode"; \
	  (cd $(ROOT) && SDC_FILE=flow/scarba_$$mode.sdc $(OPENROAD) -log $(LOGS)/constraints_$$mode.log \
	    flow/check_constraints.tcl > /dev/null) || exit 1; \
	  grep "^constraints:" $(OUT)/logs/constraints_$$mode.log; \
	done

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(OUT)/place.odb
	cd $(ROOT) && CHECK_ODB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Show that each flow check fails on a damaged copy
check-negative: $(OUT)/place.odb
	cd $(ROOT) && $(OPENROAD) -log $(LOGS)/negative.log flow/negative.tcl

clean:
	rm -rf $(OUT)/*.odb $(OUT)/synth.v $(OUT)/reports $(OUT)/logs $(OUT)/negative

# Draw the routed chip for the records
picture: $(OUT)/final.gds picture.py
	cd $(ROOT) && $(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/final.gds runs/layout.png

include gds.mk
