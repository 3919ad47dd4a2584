# ============================================================================
# Makefile  Four-state reset check of lce under Icarus
# ============================================================================

ROOT  := $(abspath ../..)
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/checks/reset4

RTL_FILES := $(RTL)/lce_pkg.sv $(filter-out $(RTL)/lce_pkg.sv, $(wildcard $(RTL)/*.sv))
MODELS    := $(wildcard $(ROOT)/tb/macros/*.sv) ICGx1_ASAP7_75t_R.sv
BENCH     := lce_reset4_tb.sv

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: run clean
.DELETE_ON_ERROR:

run: $(BUILD)/lce_reset4.vvp
	vvp -n $< | tee $(BUILD)/reset4.log
	grep -q '^RESET4 PASS' $(BUILD)/reset4.log

# Icarus 13 cannot select inside a packed array of more than one dimension
# by a loop variable, so three files are compiled from a copy whose register
# arrays are declared unpacked (unpacked.patch changes declarations only). A
# patch that no longer applies exactly stops the check.
PATCHED := $(BUILD)/rtl

# Icarus notes every constant select in an always_comb block as a process
# sensitive to the whole vector. That is harmless here and runs to hundreds
# of lines, so only that note is dropped from the log.
$(BUILD)/lce_reset4.vvp: $(RTL_FILES) $(MODELS) $(BENCH) unpacked.patch
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)
	cp $(RTL_FILES) $(PATCHED)/
	patch -p2 -d $(PATCHED) --fuzz=0 --quiet --no-backup-if-mismatch < unpacked.patch
	iverilog -g2012 -s lce_reset4_tb -o $@ $(addprefix $(PATCHED)/,$(notdir $(RTL_FILES))) $(MODELS) $(BENCH) 2>&1 \
	    | { grep -v 'sorry: constant selects in always_\* processes are not fully supported' || [ $$? = 1 ]; }

clean:
	rm -rf $(BUILD)
