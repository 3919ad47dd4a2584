# ============================================================================
# Makefile  Generator testbench, vectors and synthesis estimate
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit_generator
SEED    ?= 1
PYTHON  ?= python3
RTL_DIR ?= $(ROOT)/rtl

RTL := $(addprefix $(RTL_DIR)/, \
  lce_quarter_rom.sv \
  lce_sine.sv \
  lce_mac.sv \
  lce_window.sv \
  lce_generator.sv)

BENCH := lce_clock_gate_model.sv lce_generator_tb.sv

.PHONY: all vectors bench run synth sta clean

all: run

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) make_vectors.py --out $(BUILD) --seed $(SEED)

bench: $(BUILD)/obj/Vlce_generator_tb

$(BUILD)/obj/Vlce_generator_tb: $(RTL) $(BENCH)
	verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module lce_generator_tb \
	  --Mdir $(BUILD)/obj $(RTL) $(BENCH)

# The log must end in a pass, so a bench that stops early fails too
run: vectors bench
	cd $(ROOT) && $(BUILD)/obj/Vlce_generator_tb +vectors=$(BUILD) \
	  +verilator+rand+reset+2 +verilator+seed+$(SEED) | tee $(BUILD)/run.log
	grep -q '^BENCH PASS' $(BUILD)/run.log

# ----------------------------------------------------------------------------
# Synthesis estimate
# ----------------------------------------------------------------------------

synth:
	mkdir -p $(BUILD)/synth
	cd $(ROOT) && RTL_DIR=$(RTL_DIR) yosys -q -c tests/unit/generator/synth_generator.tcl \
	  -l $(BUILD)/synth/yosys.log

sta: synth
	cd $(ROOT) && openroad -no_init -exit -threads 4 tests/unit/generator/sta_generator.tcl \
	  | tee $(BUILD)/synth/sta.log
	grep -q '^TIMING PASS' $(BUILD)/synth/sta.log

clean:
	rm -rf $(BUILD)
