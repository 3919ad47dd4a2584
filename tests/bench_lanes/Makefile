# ============================================================================
# Makefile  Top-level testbench at another lane count
# ============================================================================

# The run workload states its figures at LANES = 2 only, so it fails at
# other lane counts

SHELL   := /bin/bash
ROOT    := $(abspath ../..)
LANES   ?= 4
TEST    ?= block_float
PLUSARGS ?=
PYTHON  ?= python3
WORK    ?= $(ROOT)/build/bench_lanes/lanes$(LANES)

# Design files in design.json's order, the package aside
DESIGN_FILES := $(shell cd $(ROOT) && $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_FILES := $(addprefix $(ROOT)/, $(filter-out rtl/lce_pkg.sv, $(DESIGN_FILES)))
MODELS    := $(wildcard $(ROOT)/tb/macros/*.sv) $(ROOT)/tests/unit/core/ICGx1_ASAP7_75t_R.sv
BENCH     := $(ROOT)/tb/lce_tb.sv
LOG       := $(WORK)/$(TEST).log

.PHONY: all bench run clean

all: run

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

$(WORK)/lce_pkg.sv: $(ROOT)/rtl/lce_pkg.sv
	mkdir -p $(WORK)
	sed 's/localparam int LANES *= *[0-9]*;/localparam int LANES       = $(LANES);/' $< > $@
	grep -q 'localparam int LANES *= $(LANES);' $@ || { rm -f $@; echo "LANES not set in the package copy"; exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

bench: $(WORK)/obj/Vlce_tb

$(WORK)/obj/Vlce_tb: $(WORK)/lce_pkg.sv $(RTL_FILES) $(MODELS) $(BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lce_tb --Mdir $(WORK)/obj \
	  $(WORK)/lce_pkg.sv $(RTL_FILES) $(MODELS) $(BENCH)

# The bench reads tests/cases from the repository root. A run passes only
# on its BENCH PASS line, so a bench that stops early fails too.
run: bench
	set -o pipefail; cd $(ROOT) && $(WORK)/obj/Vlce_tb +test=$(TEST) $(PLUSARGS) | tee $(LOG)
	grep -q '^BENCH PASS' $(LOG)

clean:
	rm -rf $(WORK)
