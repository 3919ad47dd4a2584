# ============================================================================
# Makefile  Unit benches on the RTL as Yosys reads it
# ============================================================================

ROOT    := $(abspath ../../..)
HERE    := $(ROOT)/tests/unit/yosys_read
UNIT    := $(ROOT)/tests/unit
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/yosys_read
SEED    ?= 1
PYTHON  ?= python3

READ      := $(HERE)/read_unit.sh
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

PACKAGE   := $(RTL_DIR)/lce_pkg.sv
RTL_FILES := $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard $(RTL_DIR)/*.sv))

# Unit benches bring their own clock gate model
BOXED_FILES := $(filter-out %/lce_clock_gate.sv,$(RTL_FILES))

# A run passes only on its pass line
check = grep -q "$(2)" $(1) && echo "passed: $(1)" || { tail -n 5 $(1); echo "failed: $(1)"; exit 1; }

.PHONY: all lane generator units regport core

all: lane generator units regport core

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

lane:
	$(READ) lce_lane $(BUILD)/lane --box lce_clock_gate $(BOXED_FILES)
	$(PYTHON) $(UNIT)/lane/make_vectors.py --out $(BUILD)/lane/vectors --seed $(SEED)
	$(VERILATOR) --x-assign unique --x-initial unique --top-module lce_lane_tb \
	  --Mdir $(BUILD)/lane/obj $(PACKAGE) $(BUILD)/lane/lce_lane.v \
	  $(UNIT)/lane/lce_clock_gate_model.sv $(UNIT)/lane/lce_lane_tb.sv > $(BUILD)/lane/build.log
	for stall in 0 35; do \
	  (cd $(ROOT) && $(BUILD)/lane/obj/Vlce_lane_tb +vectors=$(BUILD)/lane/vectors +stall=$$stall \
	    +verilator+rand+reset+2 +verilator+seed+$(SEED)) > $(BUILD)/lane/run_$$stall.log; \
	  $(call check,$(BUILD)/lane/run_$$stall.log,^BENCH PASS); \
	done

# ----------------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------------

generator:
	$(READ) lce_generator $(BUILD)/generator --box lce_clock_gate $(BOXED_FILES)
	$(PYTHON) $(UNIT)/generator/make_vectors.py --out $(BUILD)/generator/vectors --seed $(SEED)
	$(VERILATOR) --x-assign unique --x-initial unique --top-module lce_generator_tb \
	  --Mdir $(BUILD)/generator/obj $(PACKAGE) $(BUILD)/generator/lce_generator.v \
	  $(UNIT)/generator/lce_clock_gate_model.sv $(UNIT)/generator/lce_generator_tb.sv \
	  > $(BUILD)/generator/build.log
	cd $(ROOT) && $(BUILD)/generator/obj/Vlce_generator_tb +vectors=$(BUILD)/generator/vectors \
	  +verilator+rand+reset+2 +verilator+seed+$(SEED) > $(BUILD)/generator/run.log
	@$(call check,$(BUILD)/generator/run.log,^BENCH PASS)

# ----------------------------------------------------------------------------
# BF16 units
# ----------------------------------------------------------------------------

UNITS := bf16_mul frame_convert output_convert frame_unit output_unit

units:
	$(PYTHON) $(UNIT)/units/make_vectors.py $(BUILD)/units/vectors --seed $(SEED)
	for name in $(UNITS); do \
	  $(READ) lce_$$name $(BUILD)/units --box lce_clock_gate $(BOXED_FILES) || exit 1; \
	  $(VERILATOR) --top-module tb_$$name --Mdir $(BUILD)/units/obj_$$name \
	    $(PACKAGE) $(BUILD)/units/lce_$$name.v $(UNIT)/units/clock_gate_model.sv \
	    $(UNIT)/units/tb_$$name.sv > $(BUILD)/units/build_$$name.log || exit 1; \
	  $(BUILD)/units/obj_$$name/Vtb_$$name +vectors=$(BUILD)/units/vectors \
	    +verilator+seed+$(SEED) > $(BUILD)/units/run_$$name.log; \
	  $(call check,$(BUILD)/units/run_$$name.log,^PASS $$name); \
	done

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

REGPORT_TOPS := lce_reset_sync lce_regport_front lce_regfile

# The same four runs as the unit bench
REGPORT_RUNS := "+cfg_phase_ps=1414" \
                "+cfg_phase_ps=3732" \
                "+cfg_phase_ps=1414 +request_delay_ps=1990 +acknowledge_delay_ps=4990 +data_delay_ps=1000 +core_reset_delay_ps=4990" \
                "+cfg_phase_ps=3732 +acknowledge_delay_ps=4990 +data_delay_ps=1000"

regport:
	for top in $(REGPORT_TOPS); do $(READ) $$top $(BUILD)/regport $(RTL_FILES) || exit 1; done
	$(VERILATOR) --sched-zero-delay --timescale 1ns/1ps \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module lce_regport_tb \
	  --Mdir $(BUILD)/regport/obj $(PACKAGE) $(addprefix $(BUILD)/regport/,$(addsuffix .v,$(REGPORT_TOPS))) \
	  $(UNIT)/regport/ICGx1_ASAP7_75t_R.sv $(UNIT)/regport/lce_regport_tb.sv > $(BUILD)/regport/build.log
	run=0; for args in $(REGPORT_RUNS); do \
	  run=$$((run + 1)); \
	  (cd $(ROOT) && $(BUILD)/regport/obj/Vlce_regport_tb +verilator+quiet $$args) > $(BUILD)/regport/run_$$run.log 2>&1; \
	  $(call check,$(BUILD)/regport/run_$$run.log,^BENCH PASS); \
	done

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

core:
	$(READ) lce $(BUILD)/core $(RTL_FILES)
	$(PYTHON) $(UNIT)/core/make_vectors.py --out $(BUILD)/core/vectors --seed $(SEED)
	$(VERILATOR) --top-module lce_core_tb --Mdir $(BUILD)/core/obj $(PACKAGE) $(BUILD)/core/lce.v \
	  $(wildcard $(ROOT)/tb/macros/*.sv) $(UNIT)/core/ICGx1_ASAP7_75t_R.sv \
	  $(UNIT)/core/lce_core_tb.sv > $(BUILD)/core/build.log
	(cd $(ROOT) && $(BUILD)/core/obj/Vlce_core_tb +vectors=$(BUILD)/core/vectors) > $(BUILD)/core/run.log 2>&1; \
	$(call check,$(BUILD)/core/run.log,^SMOKE PASS)
	(cd $(ROOT) && $(BUILD)/core/obj/Vlce_core_tb +vectors=$(BUILD)/core/vectors +stalls) > $(BUILD)/core/stalls.log 2>&1; \
	$(call check,$(BUILD)/core/stalls.log,^SMOKE PASS)
