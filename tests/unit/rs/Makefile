# Reed-Solomon datapath unit tests

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/rs
RTL_DIR ?= $(ROOT)/rtl
RTL := $(RTL_DIR)/gf_pkg.sv $(RTL_DIR)/gf_multiplier.sv $(RTL_DIR)/gf_inverse.sv $(ROOT)/rtl/clock_gate.sv \
       $(RTL_DIR)/syndrome.sv $(RTL_DIR)/bm_solver.sv $(RTL_DIR)/chien_forney.sv
BENCH := $(ROOT)/tests/unit/rs/sg13g2_slgcp_1.sv $(ROOT)/tests/unit/rs/rs_datapath_tb.sv
LANES := 4 8 13 16
TESTS := zero errors erasures odd mixed beyond_errors f15e1 f14e2 beyond_mixed length throughput
SEEDS ?= 1 2 3
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module rs_datapath_tb

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: all build run icarus mutants synth clean

all: run

build: $(foreach n,$(LANES),$(BUILD)/obj_$(n)/rs_tb)

$(BUILD)/obj_%/rs_tb: $(RTL) $(BENCH)
	@echo "build CHIEN_LANES=$*"
	@mkdir -p $(BUILD)
	@verilator $(VERILATOR_FLAGS) -GCHIEN_LANES=$* --Mdir $(BUILD)/obj_$* -o rs_tb $(RTL) $(BENCH) > $(BUILD)/build_$*.log 2>&1 || (tail -20 $(BUILD)/build_$*.log; exit 1)

run: build
	@$(HERE)/run_tests.sh "$(BUILD)" "$(LANES)" "$(TESTS)" "$(SEEDS)"

# Four-state run with the kit's own clock gate model
icarus:
	@echo "build Icarus CHIEN_LANES=13"
	@mkdir -p $(BUILD)
	@iverilog -g2012 -Prs_datapath_tb.CHIEN_LANES=13 -s rs_datapath_tb -o $(BUILD)/icarus_tb \
	  $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v $(RTL) $(ROOT)/tests/unit/rs/rs_datapath_tb.sv > $(BUILD)/icarus_build.log 2>&1 \
	  || (grep -v "sorry" $(BUILD)/icarus_build.log | tail -20; exit 1)
	@$(HERE)/run_icarus.sh "$(BUILD)"

mutants:
	@$(HERE)/run_mutants.sh "$(ROOT)" "$(BUILD)" "$(MUTANTS)"

# Units to synthesize and time; rs_datapath joins the three for the paths between them
UNITS ?= syndrome bm_solver chien_forney

synth:
	@$(HERE)/synth_units.sh "$(ROOT)" "$(BUILD)" "$(UNITS)"

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/*.log
