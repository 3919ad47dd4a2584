# ============================================================================
# Makefile  Lane testbench, vectors and synthesis estimate
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit_lane
SEED    ?= 1
PYTHON  ?= python3

RTL := $(addprefix $(ROOT)/rtl/, \
  lce_pkg.sv \
  lce_quarter_rom.sv \
  lce_twiddle.sv \
  lce_cmul.sv \
  lce_kernel_stage.sv \
  lce_kernel_w8.sv \
  lce_kernel.sv \
  lce_lane.sv)

BENCH := lce_clock_gate_model.sv lce_lane_tb.sv

.PHONY: all vectors bench run synth sta clean

all: run

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) make_vectors.py --out $(BUILD) --seed $(SEED)

bench: $(BUILD)/obj/Vlce_lane_tb

$(BUILD)/obj/Vlce_lane_tb: $(RTL) $(BENCH)
	verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module lce_lane_tb \
	  --Mdir $(BUILD)/obj $(RTL) $(BENCH)

run: vectors bench
	cd $(ROOT) && $(BUILD)/obj/Vlce_lane_tb +vectors=$(BUILD) +stall=0 \
	  +verilator+rand+reset+2 +verilator+seed+$(SEED)
	cd $(ROOT) && $(BUILD)/obj/Vlce_lane_tb +vectors=$(BUILD) +stall=35 \
	  +verilator+rand+reset+2 +verilator+seed+$(SEED)

# ----------------------------------------------------------------------------
# Synthesis estimate
# ----------------------------------------------------------------------------

synth:
	mkdir -p $(BUILD)/synth
	cd $(ROOT) && yosys -q -c tests/unit/lane/synth_lane.tcl \
	  -l $(BUILD)/synth/yosys.log

sta: synth
	cd $(ROOT) && sta -no_init -exit tests/unit/lane/sta_lane.tcl \
	  | tee $(BUILD)/synth/sta.log

clean:
	rm -rf $(BUILD)
