# ============================================================================
# Makefile  Smoke test of the lce top level
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit_core
LANES   ?= 2
SEED    ?= 1
PYTHON  ?= python3
RTL     ?= $(ROOT)/rtl
WORK    ?= $(BUILD)/lanes$(LANES)

RTL_FILES := $(filter-out $(RTL)/lce_pkg.sv, $(wildcard $(RTL)/*.sv))
MODELS    := $(wildcard $(ROOT)/tb/macros/*.sv) ICGx1_ASAP7_75t_R.sv

.PHONY: all vectors bench run stalls lint clean

all: run

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

# Other lane counts build from a copy of the package
$(WORK)/lce_pkg.sv: $(RTL)/lce_pkg.sv
	mkdir -p $(WORK)
	sed 's/localparam int LANES *= *[0-9]*;/localparam int LANES       = $(LANES);/' $< > $@
	grep -q 'localparam int LANES *= $(LANES);' $@ || { rm -f $@; echo "LANES not set in the package copy"; exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) make_vectors.py --out $(BUILD)/vectors --seed $(SEED)

bench: $(WORK)/obj/Vlce_core_tb

$(WORK)/obj/Vlce_core_tb: $(WORK)/lce_pkg.sv $(RTL_FILES) $(MODELS) lce_core_tb.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lce_core_tb --Mdir $(WORK)/obj \
	  $(WORK)/lce_pkg.sv $(RTL_FILES) $(MODELS) lce_core_tb.sv

run: vectors bench
	cd $(ROOT) && $(WORK)/obj/Vlce_core_tb +vectors=$(BUILD)/vectors

stalls: vectors bench
	cd $(ROOT) && $(WORK)/obj/Vlce_core_tb +vectors=$(BUILD)/vectors +stalls

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lint: $(WORK)/lce_pkg.sv
	verilator --lint-only -Wall --top-module lce lint.vlt \
	  $(WORK)/lce_pkg.sv $(RTL_FILES) $(MODELS)

clean:
	rm -rf $(WORK)
