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

# One run without stalls and one with a third of the cycles stalled. A run
# passes only on its BENCH PASS line.
run: vectors bench
	for stall in 0 35; do \
	  (cd $(ROOT) && $(BUILD)/obj/Vlce_lane_tb +vectors=$(BUILD) +stall=$$stall \
	    +verilator+rand+reset+2 +verilator+seed+$(SEED)) | tee $(BUILD)/run_$$stall.log; \
	  grep -q '^BENCH PASS' $(BUILD)/run_$$stall.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Synthesis estimate
# ----------------------------------------------------------------------------

VT ?= RVT

synth:
	mkdir -p $(BUILD)/synth_$(VT)
	cd $(ROOT) && LANE_VT=$(VT) yosys -q -c tests/unit/lane/synth_lane.tcl \
	  -l $(BUILD)/synth_$(VT)/yosys.log

sta:
	cd $(ROOT) && LANE_VT=$(VT) sta -no_init -exit tests/unit/lane/sta_lane.tcl \
	  > $(BUILD)/synth_$(VT)/sta.log
	grep -E '^(wns|tns)' $(BUILD)/synth_$(VT)/sta.log

clean:
	rm -rf $(BUILD)
