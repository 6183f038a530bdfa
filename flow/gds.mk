# GDS stage of scarba_chip
# Included by flow/Makefile, whose ROOT, BUILD_DIR, OUT, LOGS and FLOW_THREADS it uses. Every
# recipe runs from the repository root.

KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
GDS_NEGATIVE := $(BUILD_DIR)/negative/gds

.PHONY: gds gds-density gds-negative

gds: $(OUT)/final.gds

# Stream the routed DEF with the kit's cell layouts
# finish.tcl writes final.def right after final.odb, so a DEF older than the database is stale.
stamp_inputs_stream := stream.py $(STAMPS)/finish.stamp
stamp_inputs_sealring := seal_ring.sh $(STAMPS)/finish.stamp
stamp_inputs_fill := fill.py $(STAMPS)/stream.stamp $(STAMPS)/sealring.stamp
$(STAMPS)/stream.stamp $(STAMPS)/sealring.stamp: $(STAMPS)/finish.stamp
$(STAMPS)/fill.stamp: $(STAMPS)/stream.stamp $(STAMPS)/sealring.stamp

$(OUT)/stream.gds: $(STAMPS)/stream.stamp | $(OUT)/final.odb
	@mkdir -p $(ROOT)/$(LOGS)
	@echo "flow: stream"
	@cd $(ROOT) && test ! $(BUILD_DIR)/final.def -ot $(BUILD_DIR)/final.odb \
	  || (echo "stream: FAIL $(BUILD_DIR)/final.def is older than final.odb"; exit 1)
	cd $(ROOT) && DEF_FILE=$(BUILD_DIR)/final.def STREAM_GDS=$(BUILD_DIR)/stream.gds \
	  /usr/bin/time -f "stream %e s, %M KB" -o $(LOGS)/stream.time \
	  $(PYTHON_EXE) flow/stream.py > $(LOGS)/stream.log 2>&1 \
	  || (grep -E "FAIL|Error|ERROR" $(LOGS)/stream.log; exit 1)
	@grep -E "^stream: .*(instances|labels)" $(OUT)/logs/stream.log
	@cat $(OUT)/logs/stream.time

# Draw the kit's seal ring around the die
$(OUT)/sealring.gds: $(STAMPS)/sealring.stamp | $(OUT)/final.odb
	@mkdir -p $(ROOT)/$(LOGS)
	@echo "flow: seal ring"
	cd $(ROOT) && DEF_FILE=$(BUILD_DIR)/final.def SEAL_GDS=$(BUILD_DIR)/sealring.gds \
	  sh flow/seal_ring.sh > $(LOGS)/seal_ring.log 2>&1 \
	  || (cat $(LOGS)/seal_ring.log; exit 1)
	@cat $(OUT)/logs/seal_ring.log

# Merge the seal ring and fill every layer that the density rules judge
$(OUT)/final.gds: $(STAMPS)/fill.stamp | $(OUT)/stream.gds $(OUT)/sealring.gds
	@echo "flow: fill"
	cd $(ROOT) && STREAM_GDS=$(BUILD_DIR)/stream.gds SEAL_GDS=$(BUILD_DIR)/sealring.gds \
	  FINAL_GDS=$(BUILD_DIR)/final.gds /usr/bin/time -f "fill %e s, %M KB" -o $(LOGS)/fill.time \
	  $(PYTHON_EXE) flow/fill.py > $(LOGS)/fill.log 2>&1 \
	  || (grep -E "FAIL|Error|ERROR" $(LOGS)/fill.log; exit 1)
	@grep "^fill: " $(OUT)/logs/fill.log
	@cat $(OUT)/logs/fill.time

# Run the kit's density rules on a GDS into a folder
# The deck exits with 1 on any violation, and a log without the density table fails too.
define density
	cd $(ROOT) && rm -rf $(2) && mkdir -p $(2) && \
	  $(PYTHON_EXE) $(KIT_DRC) --path=$(1) --topcell=scarba_chip --density_only --mp=1 \
	  --density_thr=$(FLOW_THREADS) --run_dir=$(2) > $(2)/run.log 2>&1; \
	  status=$$?; grep -E "Density %|Violated rules" $(2)/run.log | sed 's/.*) : //'; \
	  grep -q "Activ      Density" $(2)/run.log \
	  || (echo "density: FAIL no density table in $(2)/run.log"; exit 1); exit $$status
endef

gds-density: $(OUT)/final.gds
	@echo "flow: density"
	$(call density,$(BUILD_DIR)/final.gds,$(BUILD_DIR)/density)

# Show that each GDS check fails on a bad input
# A DEF with one via use and one master renamed to names that nothing defines must stop the
# stream, a seal ring file without a ring must stop the fill, and the unfilled GDS must fail the
# density rules.
gds-negative: $(OUT)/final.gds
	@mkdir -p $(ROOT)/$(GDS_NEGATIVE)
	@echo "negative: renamed via and master"
	cd $(ROOT) && awk '/^COMPONENTS/ {section = "components"} /^(SPECIAL)?NETS/ {section = "nets"} \
	  section == "components" && !master && /^ *- / {$$3 = "missing_master"; master = 1} \
	  section == "nets" && !via && match($$0, /\) [Vv]ia[A-Za-z0-9_]+/) \
	  {$$0 = substr($$0, 1, RSTART - 1) ") missing_via" substr($$0, RSTART + RLENGTH); via = 1} \
	  {print}' $(BUILD_DIR)/final.def > $(GDS_NEGATIVE)/bad.def
	cd $(ROOT) && ! DEF_FILE=$(GDS_NEGATIVE)/bad.def STREAM_GDS=$(GDS_NEGATIVE)/bad.gds \
	  $(PYTHON_EXE) flow/stream.py > $(GDS_NEGATIVE)/stream.log 2>&1
	@cd $(ROOT) && grep "FAIL missing_master has no layout" $(GDS_NEGATIVE)/stream.log \
	  && grep "FAIL vias lost" $(GDS_NEGATIVE)/stream.log
	@echo "negative: seal ring file without a ring"
	cd $(ROOT) && ! STREAM_GDS=$(BUILD_DIR)/stream.gds SEAL_GDS=$(BUILD_DIR)/stream.gds \
	  FINAL_GDS=$(GDS_NEGATIVE)/no_seal.gds $(PYTHON_EXE) flow/fill.py > $(GDS_NEGATIVE)/fill.log 2>&1
	@cd $(ROOT) && grep "FAIL seal ring has 0 inner areas" $(GDS_NEGATIVE)/fill.log
	@echo "negative: unfilled GDS"
	! ( $(call density,$(BUILD_DIR)/stream.gds,$(GDS_NEGATIVE)/density) )
	@cd $(ROOT) && grep -q "Violated rules are" $(GDS_NEGATIVE)/density/run.log
	@echo "negative: every GDS check rejected its bad input"
