# ============================================================================
# Makefile  Register port unit testbench on Verilator and Icarus
# ============================================================================

ROOT    := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/unit_regport

# Two cfg_clk phases, each with and without late crossings (in ps)
RUNS       := direct_a direct_b late_a late_b
ARGS_direct_a := +cfg_phase_ps=1414
ARGS_direct_b := +cfg_phase_ps=3732
ARGS_late_a   := +cfg_phase_ps=1414 +request_delay_ps=1990 +acknowledge_delay_ps=4990 \
                 +data_delay_ps=1000 +core_reset_delay_ps=4990
ARGS_late_b   := +cfg_phase_ps=3732 +acknowledge_delay_ps=4990 +data_delay_ps=1000

RTL := $(addprefix $(RTL_DIR)/,lce_pkg.sv lce_sync.sv lce_reset_sync.sv lce_clock_gate.sv \
                                lce_regport_front.sv lce_regfile.sv)
TB  := $(CURDIR)/ICGx1_ASAP7_75t_R.sv $(CURDIR)/lce_regport_tb.sv

# The bench runs for about a second, so an unoptimized build is quicker
VERILATOR_FLAGS := --binary --timing --sched-zero-delay -j 4 --timescale 1ns/1ps \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# A run passes only when its last line is BENCH PASS. Lines that Verilator
# prints itself begin with a dash.
check_log = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
            && echo "passed: $(1)" || { tail -n 25 $(1); echo "failed: $(1)"; exit 1; }

.PHONY: all verilator icarus lint

all: lint verilator icarus

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

verilator:
	@mkdir -p $(BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --top-module lce_regport_tb \
	  -Mdir $(BUILD)/verilator -o lce_regport_tb $(RTL) $(TB) > $(BUILD)/verilator/build.log
	@$(foreach run,$(RUNS),$(BUILD)/verilator/lce_regport_tb +verilator+quiet $(ARGS_$(run)) \
	  > $(BUILD)/verilator_$(run).log 2>&1 &) wait
	@$(foreach run,$(RUNS),$(call check_log,$(BUILD)/verilator_$(run).log);)

icarus:
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s lce_regport_tb -o $(BUILD)/icarus/lce_regport_tb.vvp $(RTL) $(TB)
	@vvp -n $(BUILD)/icarus/lce_regport_tb.vvp $(ARGS_late_a) > $(BUILD)/icarus_late_a.log 2>&1; \
	$(call check_log,$(BUILD)/icarus_late_a.log)

# ----------------------------------------------------------------------------
# Lint of the register port, synchronizer, clock gate and SRAM wrappers
# ----------------------------------------------------------------------------

LINT_TOPS  := lce_sync lce_reset_sync lce_clock_gate lce_sram_frame lce_sram_bank \
              lce_sram_spectrum lce_regport_front lce_regfile
LINT_FILES := $(RTL) $(addprefix $(RTL_DIR)/,lce_sram_frame.sv lce_sram_bank.sv \
              lce_sram_spectrum.sv) $(wildcard $(ROOT)/tb/macros/*.sv) $(CURDIR)/ICGx1_ASAP7_75t_R.sv

# The package holds constants for every unit, so most are unused in any one
lint:
	@mkdir -p $(BUILD)/lint
	@printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/lce_pkg.sv"\n' > $(BUILD)/lint/waivers.vlt
	@$(foreach top,$(LINT_TOPS),echo "lint: $(top)" && verilator --lint-only --quiet-stats -Wall --top-module $(top) \
	  $(BUILD)/lint/waivers.vlt $(LINT_FILES) &&) true
