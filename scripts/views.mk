# Hand-off views and pinout
# Included by the top Makefile, and every recipe runs from the repository root.

VIEWS_DB ?= build/flow/final.odb
VIEWS_GDS ?= build/flow/final.gds
VIEWS_DIR ?= build/views
VIEWS_JOBS ?= 4
VIEWS_PARASITICS ?= extract

VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
  BUILD_DIR=$(VIEWS_DIR) FLOW_THREADS=1
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift

.PHONY: views views-all pinout pinout-check pinout-check-negative views-read-liberty-negative

# Run one openroad session with its log and time, then show its progress lines
# A failed session shows its own lines and errors and fails the target.
define views_session
	@echo "views: start $(1)"
	@$(2) /usr/bin/time -f "$(1) %e s, %M KB" -o $(VIEWS_LOGS)/$(1).time \
	  openroad -exit -no_splash $(3) > $(VIEWS_LOGS)/$(1).log 2>&1 \
	  || (grep -E "^views:|Error|ERROR" $(VIEWS_LOGS)/$(1).log; echo "views: FAIL $(1), see $(VIEWS_LOGS)/$(1).log"; exit 1)
	@grep "^views:" $(VIEWS_LOGS)/$(1).log
	@cat $(VIEWS_LOGS)/$(1).time
endef

# Build every view from scratch and time the whole run
views:
	@test -f $(VIEWS_DB) || (echo "views: FAIL $(VIEWS_DB) does not exist"; exit 1)
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_LOGS)
	@echo "views: writing the views of $(VIEWS_DB) into $(VIEWS_DIR), $(VIEWS_JOBS) sessions at a time"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(VIEWS_JOBS) -O views-all || status=1; \
	echo "views: $$(ls $(VIEWS_DIR) | grep -v -x -e logs -e check | tr '\n' ' ')"; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "views: $$verdict in $$(( $$(date +%s) - start )) s"; exit $$status

views-all: views-read-lef views-gds views-read-netlist-plain views-read-netlist-power \
  $(addprefix views-read-liberty-,$(VIEWS_CORNERS)) $(addprefix views-read-sdc-,$(VIEWS_MODES))

# Parasitics and timing models by corner
views-spef-%:
	$(call views_session,spef_$*,$(VIEWS_ENV) VIEWS_CORNER=$*,scripts/views_spef.tcl)

views-liberty-%: views-spef-%
	$(call views_session,liberty_$*,$(VIEWS_ENV) VIEWS_CORNER=$*,scripts/views_liberty.tcl)

views-read-liberty-%: views-liberty-%
	$(call views_session,read_liberty_$*,$(VIEWS_ENV) VIEWS_CORNER=$*,scripts/views_read_liberty.tcl)

# Show that the read-back fails on a copy of the slow model with the arcs of ob_data[3] removed
# The copy goes to $(VIEWS_DIR)/negative with the port list, and the read-back must name that bit alone.
VIEWS_NEGATIVE := $(VIEWS_DIR)/negative
views-read-liberty-negative: views-liberty-slow
	@rm -rf $(VIEWS_NEGATIVE) && mkdir -p $(VIEWS_NEGATIVE)/check
	@cp $(VIEWS_DIR)/check/liberty_slow.txt $(VIEWS_NEGATIVE)/check/
	@awk '/pin\("ob_data\[3\]"\)/ { bit = 1; depth = 0 } \
	  { if (bit && !arc && $$0 ~ /timing\(\) *\{/) { arc = 1; arc_depth = 0 } \
	    opens = gsub(/\{/, "{"); closes = gsub(/\}/, "}"); \
	    if (arc) { arc_depth += opens - closes; if (arc_depth <= 0) { arc = 0; removed++ } next } \
	    if (bit) { depth += opens - closes; if (depth <= 0) bit = 0 } print } \
	  END { print "views: removed " removed + 0 " timing groups of ob_data[3]" > "/dev/stderr" }' \
	  $(VIEWS_DIR)/scarba_chip_slow.lib > $(VIEWS_NEGATIVE)/scarba_chip_slow.lib
	@echo "views: reading back a copy of the slow model without the arcs of ob_data[3]"
	@! $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_NEGATIVE) VIEWS_CORNER=slow openroad -exit -no_splash scripts/views_read_liberty.tcl \
	  > $(VIEWS_NEGATIVE)/read_liberty_slow.log 2>&1 || (echo "views: FAIL the read-back passed the copy"; exit 1)
	@grep "^views:" $(VIEWS_NEGATIVE)/read_liberty_slow.log
	@grep -q "^views: FAIL .* lacks the clock-to-output arcs from core_clk of 1 bus pins {ob_data\[3\]}" \
	  $(VIEWS_NEGATIVE)/read_liberty_slow.log || (echo "views: FAIL the read-back did not name ob_data[3] alone"; exit 1)
	@echo "views: the read-back rejected the copy without the arcs of ob_data[3]"

# Abstract
views-lef:
	$(call views_session,lef,$(VIEWS_ENV),scripts/views_lef.tcl)

views-read-lef: views-lef
	$(call views_session,read_lef,$(VIEWS_ENV),scripts/views_read_lef.tcl)

# Netlists
views-netlist:
	$(call views_session,netlist,$(VIEWS_ENV),scripts/views_netlist.tcl)

views-read-netlist-%: views-netlist
	$(call views_session,read_netlist_$*,$(VIEWS_ENV) VIEWS_NETLIST=$*,scripts/views_read_netlist.tcl)

# Constraints by mode
views-sdc-%:
	$(call views_session,sdc_$*,$(VIEWS_ENV) VIEWS_MODE=$*,scripts/views_sdc.tcl)

views-read-sdc-%: views-sdc-%
	$(call views_session,read_sdc_$*,$(VIEWS_ENV) VIEWS_MODE=$*,scripts/views_read_sdc.tcl)

# Merged GDS, which 'make gds' builds
# The die size for the read-back comes from the abstract.
views-gds: views-lef
	@echo "views: start gds"
	@test -f $(VIEWS_GDS) || (echo "views: FAIL $(VIEWS_GDS) does not exist, run make gds first"; exit 1)
	@$(PYTHON_EXE) scripts/views_gds.py $(VIEWS_GDS) $(VIEWS_DIR)/scarba_chip.gds $(VIEWS_DIR)/scarba_chip.lef \
	  > $(VIEWS_LOGS)/gds.log 2>&1 || (cat $(VIEWS_LOGS)/gds.log; exit 1)
	@cat $(VIEWS_LOGS)/gds.log

# Pinout table and picture
PINOUT_DB ?= build/flow/final.odb
PINOUT_DIR := build/pinout
PINOUT_ENV := PINOUT_DB=$(PINOUT_DB) PINOUT_PADS=$(PINOUT_DIR)/pads.tsv

pinout:
	@mkdir -p $(PINOUT_DIR)
	$(PINOUT_ENV) PINOUT_RST=doc/pinout.rst openroad -exit -no_splash scripts/pinout.tcl > $(PINOUT_DIR)/pinout.log 2>&1 \
	  || (cat $(PINOUT_DIR)/pinout.log; exit 1)
	@grep "^pinout:" $(PINOUT_DIR)/pinout.log
	$(PYTHON_EXE) scripts/pinout_picture.py $(PINOUT_DIR)/pads.tsv doc/pinout.png
	@test $$(stat -c %s doc/pinout.png) -lt 153600 || (echo "pinout: FAIL doc/pinout.png is 150 KB or more"; exit 1)

# Compare the committed table with the database
pinout-check:
	@mkdir -p $(PINOUT_DIR)
	@$(PINOUT_ENV) PINOUT_CHECK=doc/pinout.rst openroad -exit -no_splash scripts/pinout.tcl > $(PINOUT_DIR)/check.log 2>&1; \
	status=$$?; grep -v "^\[" $(PINOUT_DIR)/check.log; \
	grep -q "^pinout: PASS" $(PINOUT_DIR)/check.log && exit $$status; exit 1

# Show that the comparison fails on a copy with two pads swapped
# rd_data[0] and rd_data[1] trade places in the copy, so exactly their two rows must differ.
pinout-check-negative:
	@mkdir -p $(PINOUT_DIR)/negative
	@sed -e 's/rd_data\[0\]/SWAPPED/' -e 's/rd_data\[1\]/rd_data[0]/' -e 's/SWAPPED/rd_data[1]/' doc/pinout.rst \
	  > $(PINOUT_DIR)/negative/pinout.rst
	@echo "pinout: checking a copy with rd_data[0] and rd_data[1] swapped"
	@! $(PINOUT_ENV) PINOUT_CHECK=$(PINOUT_DIR)/negative/pinout.rst openroad -exit -no_splash scripts/pinout.tcl \
	  > $(PINOUT_DIR)/negative/check.log 2>&1 || (echo "pinout: FAIL the check passed the swapped copy"; exit 1)
	@grep -v "^\[" $(PINOUT_DIR)/negative/check.log
	@test $$(grep -c "^pinout: pad [0-9]* differs" $(PINOUT_DIR)/negative/check.log) -eq 2 \
	  || (echo "pinout: FAIL the check did not name exactly the two swapped pads"; exit 1)
	@echo "pinout: the check rejected the swapped copy"
