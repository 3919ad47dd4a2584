# ============================================================================
# Makefile  Build entry points for Cagayan-LCE
# ============================================================================

.DEFAULT_GOAL := place

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

# Experiments use another RTL folder and work area, for example
#   make place LCE_RTL_DIR=build/flow_try/rtl FLOW_DIR=build/flow_try/work
FLOW_DIR    ?= build/flow
LCE_RTL_DIR ?= rtl
NUM_CORES   := 4
BACK_CORES  := 8

WORK    := $(abspath $(FLOW_DIR))
RESULTS := $(FLOW_DIR)/results/lce
STAMPS  := $(FLOW_DIR)/stamps

# Yosys may map only flops that have a scan twin. The platform's own list
# is repeated here because a command-line value replaces it. DFFASRHQNx1
# stays free for the reset synchronizers, which assert asynchronously and
# are kept off the chains.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
NO_SCAN_TWIN      := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
DONT_USE_CELLS    := $(PLATFORM_DONT_USE) $(NO_SCAN_TWIN)

ORFS_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(WORK) \
            RESULTS_DIR=$(WORK)/results/lce \
            REPORTS_DIR=$(WORK)/reports/lce \
            LOG_DIR=$(WORK)/logs/lce \
            OBJECTS_DIR=$(WORK)/objects/lce \
            LCE_RTL_DIR=$(abspath $(LCE_RTL_DIR)) \
            DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Synthesis and placement stay at 4 threads, so that CI keeps its time on a
# shared machine. The stages from the clock tree on take 8.
ORFS      := $(ORFS_CALL) NUM_CORES=$(NUM_CORES)
ORFS_BACK := $(ORFS_CALL) NUM_CORES=$(BACK_CORES)

RTL_FILES  = $(sort $(wildcard $(LCE_RTL_DIR)/*.sv))
FLOW_FILES = flow/config.mk flow/layer_rc.tcl
FLOW_SDC   = flow/lce_flow.sdc
SDC_FILES  = $(FLOW_SDC) constraints/lce_func.sdc

SYNTH_INPUTS     = $(RTL_FILES) $(FLOW_FILES)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(FLOW_FILES) $(SDC_FILES) \
                   flow/scan_swap.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS     = $(RESULTS)/2_floorplan.odb $(FLOW_FILES) $(SDC_FILES) \
                   flow/scan_stitch.tcl flow/pre_resize.tcl

BACK_FILES       = $(FLOW_FILES) flow/backend.mk $(SDC_FILES)
CTS_INPUTS       = $(RESULTS)/3_place.odb $(BACK_FILES) flow/scan_restitch.tcl \
                   flow/pre_cts.tcl flow/post_cts.tcl flow/name_check.tcl
ROUTE_INPUTS     = $(RESULTS)/4_cts.odb $(BACK_FILES) \
                   flow/pre_global_route.tcl
FINAL_INPUTS     = $(RESULTS)/5_2_route.odb $(BACK_FILES)

# A stage runs again only when the hash of its inputs and settings moves.
# The .want file is rewritten only when its content changes, so its date
# stays put while nothing changes, whatever the dates of the inputs.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ echo '$(DONT_USE_CELLS) $(or $(2),$(NUM_CORES)) $(abspath $(LCE_RTL_DIR))'; sha256sum $(1); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: synth floorplan place cts route final FORCE

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done

$(STAMPS)/synth.want: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.want
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cp $< $@

$(STAMPS)/floorplan.want: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

# The SDC is copied in afresh so that a constraint change needs no synthesis
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.want
	$(ORFS) clean_floorplan
	cp $(FLOW_SDC) $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $< $@

$(STAMPS)/place.want: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(STAMPS)/place.done: $(STAMPS)/place.want
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $< $@

cts:   $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

$(STAMPS)/cts.want: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS),$(BACK_CORES))

$(STAMPS)/cts.done: $(STAMPS)/cts.want
	$(ORFS_BACK) clean_cts
	$(ORFS_BACK) do-cts
	cp $< $@

# Global and detailed route, with antenna repair after each
$(STAMPS)/route.want: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),$(BACK_CORES))

$(STAMPS)/route.done: $(STAMPS)/route.want
	$(ORFS_BACK) clean_route
	$(ORFS_BACK) do-5_1_grt do-5_2_route
	cp $< $@

# Filler cells, final database and its GDS. 1_synth.v stays the netlist
# of synthesis, which sign-off reads beside 6_final.odb and 6_final.gds.
$(STAMPS)/final.want: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(FINAL_INPUTS),$(BACK_CORES))

$(STAMPS)/final.done: $(STAMPS)/final.want
	$(ORFS_BACK) clean_finish
	rm -f $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	$(ORFS_BACK) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ORFS_BACK) do-gds
	cp $< $@

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The last setup, hold, slew and port-buffer misses are repaired on the
# routed database by flow/eco.tcl, with parasitics that flow/eco_start.tcl
# extracts once it has found no net named after an instance. Its
# database then gets the flow's final report and GDS in a folder of its own,
# which holds the views that sign-off reads. Paths under the setup margin
# get faster flavours: 33 ps, so that sign-off, which read 1.5 ps less than
# the ECO on run 18's extraction, keeps the release 1.1 target of +30 ps.
ECO_SETUP_MARGIN := 33
ECO_HOLD_MARGIN  := 8

# 1 adds buffers and routes the changed nets again; 0 swaps flavours only.
# The routed form keeps its results, logs and stamp apart, and sign-off
# reads it with -D eco=lce_eco_route.
ECO_ROUTE        := 0

# The routed form clears the wires of the changed nets only (changed), or of
# every signal net (all), which this block needed (runs/07_closure.rst)
ECO_REROUTE      := all
ECO_NAME    := $(if $(filter 1,$(ECO_ROUTE)),lce_eco_route,lce_eco)
ECO_RESULTS := $(FLOW_DIR)/results/$(ECO_NAME)
ECO_INPUTS   = $(RESULTS)/6_final.odb $(BACK_FILES) flow/eco_start.tcl flow/eco.tcl flow/eco_recover.tcl \
               flow/name_check.tcl

ORFS_ECO = $(ORFS_BACK) RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
           LOG_DIR=$(WORK)/logs/$(ECO_NAME) \
           REPORTS_DIR=$(WORK)/reports/$(ECO_NAME) \
           OBJECTS_DIR=$(WORK)/objects/$(ECO_NAME)

.PHONY: eco
eco: $(STAMPS)/$(ECO_NAME).done

$(STAMPS)/$(ECO_NAME).want: $(STAMPS)/final.done FORCE
	$(call hash_inputs,$(ECO_INPUTS),$(BACK_CORES) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUTE) $(ECO_REROUTE))

$(STAMPS)/$(ECO_NAME).done: $(STAMPS)/$(ECO_NAME).want
	rm -rf $(ECO_RESULTS) $(WORK)/logs/$(ECO_NAME) $(WORK)/reports/$(ECO_NAME) $(WORK)/objects/$(ECO_NAME)
	mkdir -p $(ECO_RESULTS) $(WORK)/logs/$(ECO_NAME) $(WORK)/reports/$(ECO_NAME)
	$(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/flow/eco_start.tcl RUN_LOG_NAME_STEM=7_0_eco_start \
	    REPORTS_DIR=$(WORK)/reports/$(ECO_NAME) LOG_DIR=$(WORK)/logs/$(ECO_NAME) \
	    LCE_ECO_RESULTS=$(abspath $(ECO_RESULTS))
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco \
	    LCE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) LCE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    LCE_ECO_ROUTE=$(ECO_ROUTE) LCE_ECO_REROUTE=$(ECO_REROUTE)
	cp $(RESULTS)/1_synth.v $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds
	cp $< $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, netlist and SPEF are copied from the ECO's final database. The timing
# tables are measured in one session for each mode and corner, four side by
# side at 4 threads, and each gives an early and a late Liberty model.
VIEWS      := build/views
VIEWS_WORK := build/views_work
MODEL_CASES := func_slow func_fast shift_slow shift_fast
VIEW_ENV = LCE_VIEW_DB=$(abspath $(ECO_RESULTS))/6_final.odb \
           LCE_VIEW_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef \
           LCE_VIEW_DIR=$(abspath $(VIEWS)) LCE_VIEW_WORK=$(abspath $(VIEWS_WORK))
ORFS_VIEW = $(ORFS_CALL) NUM_CORES=$(NUM_CORES) RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
            LOG_DIR=$(WORK)/logs/$(ECO_NAME) \
            REPORTS_DIR=$(WORK)/reports/$(ECO_NAME) \
            OBJECTS_DIR=$(WORK)/objects/$(ECO_NAME)

.PHONY: views
views: $(STAMPS)/$(ECO_NAME).done
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	pids=""; \
	for case in $(MODEL_CASES); do \
	    mode=$${case%_*}; corner=$${case#*_}; \
	    $(ORFS_VIEW) run $(VIEW_ENV) RUN_SCRIPT=$(CURDIR)/flow/timing_model.tcl \
	        CORNERS=$$corner LCE_VIEW_MODE=$$mode RUN_LOG_NAME_STEM=8_model_$$case \
	        > $(VIEWS_WORK)/$$case.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(VIEWS_WORK)/*.log; exit 1; fi
	for tables in $(VIEWS_WORK)/tables_*.txt; do \
	    python3 scripts/liberty_model.py --tables $$tables \
	        --def $(ECO_RESULTS)/6_final.def --out $(VIEWS) || exit 1; \
	done
	$(ORFS_ECO) run $(VIEW_ENV) RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=slow LCE_VIEW_MODE=func RUN_LOG_NAME_STEM=8_views_func
	$(ORFS_ECO) run $(VIEW_ENV) RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=slow LCE_VIEW_MODE=shift RUN_LOG_NAME_STEM=8_views_shift
	python3 scripts/abstract_lef.py --tech $(LEF_DIR)/asap7_tech_1x_201209.lef \
	    --output $(VIEWS)/lce.lef $(VIEWS)/lce.lef
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/lce.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/lce.v
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/lce.spef
	for view in lce_func.sdc lce_shift.sdc; do \
	    { echo "# Generated by make views (flow/views.tcl) from the final database; do not edit"; \
	      cat $(VIEWS)/$$view; } > $(VIEWS)/$$view.new && mv $(VIEWS)/$$view.new $(VIEWS)/$$view; \
	done
	ls -l $(VIEWS)

# The LEF against the final layout and the floorplan, and each Liberty model
# in a parent netlist against the flat block's port timing at its corner
.PHONY: check-views
check-views:
	python3 scripts/check_views.py --views $(VIEWS) \
	    --db $(ECO_RESULTS)/6_final.odb --def $(ECO_RESULTS)/6_final.def \
	    --spef $(ECO_RESULTS)/6_final.spef --netlist $(ECO_RESULTS)/6_final.v \
	    --work build/checks/views

# The committed views under views/ are copies of build/views, which
# sign-off compares with the ones it has just rebuilt ([[rebuilt]])
.PHONY: commit-views
commit-views:
	mkdir -p views
	rm -f views/lce_*.lib
	cp $(VIEWS)/lce.lef $(VIEWS)/lce_*.lib $(VIEWS)/lce_func.sdc $(VIEWS)/lce_shift.sdc views/

FORCE:

# ----------------------------------------------------------------------------
# Trial parent
# ----------------------------------------------------------------------------

# One lce instance in a small parent, built from the committed views only.
# Any view can be named on the command line, for example
#   make parent PARENT_FUNC_SS_LATE=views/lce_func_ss_late.lib
VIEWS_DIR       ?= views
PARENT_FLOW_DIR ?= build/parent

PARENT_LEF            ?= $(VIEWS_DIR)/lce.lef
PARENT_FUNC_SS_EARLY  ?= $(VIEWS_DIR)/lce_func_ss_early.lib
PARENT_FUNC_SS_LATE   ?= $(VIEWS_DIR)/lce_func_ss_late.lib
PARENT_FUNC_FF_EARLY  ?= $(VIEWS_DIR)/lce_func_ff_early.lib
PARENT_FUNC_FF_LATE   ?= $(VIEWS_DIR)/lce_func_ff_late.lib
PARENT_SHIFT_SS_EARLY ?= $(VIEWS_DIR)/lce_shift_ss_early.lib
PARENT_SHIFT_SS_LATE  ?= $(VIEWS_DIR)/lce_shift_ss_late.lib
PARENT_SHIFT_FF_EARLY ?= $(VIEWS_DIR)/lce_shift_ff_early.lib
PARENT_SHIFT_FF_LATE  ?= $(VIEWS_DIR)/lce_shift_ff_late.lib

PARENT_MODELS := FUNC_SS_EARLY FUNC_SS_LATE FUNC_FF_EARLY FUNC_FF_LATE \
                 SHIFT_SS_EARLY SHIFT_SS_LATE SHIFT_FF_EARLY SHIFT_FF_LATE
PARENT_WORK   := $(abspath $(PARENT_FLOW_DIR))

# The flow times the functional models, late at the slow corner and early
# at the fast one
ORFS_PARENT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/parent/config.mk \
              WORK_HOME=$(PARENT_WORK) \
              RESULTS_DIR=$(PARENT_WORK)/results \
              REPORTS_DIR=$(PARENT_WORK)/reports \
              LOG_DIR=$(PARENT_WORK)/logs \
              OBJECTS_DIR=$(PARENT_WORK)/objects \
              NUM_CORES=$(NUM_CORES) \
              LCE_PARENT_LEF=$(abspath $(PARENT_LEF)) \
              LCE_PARENT_SLOW_LIB=$(abspath $(PARENT_FUNC_SS_LATE)) \
              LCE_PARENT_FAST_LIB=$(abspath $(PARENT_FUNC_FF_EARLY))

PARENT_CHECK_ENV = LCE_PARENT_WORK=$(PARENT_WORK) \
                   LCE_PARENT_LEF=$(abspath $(PARENT_LEF)) \
                   LCE_PARENT_MODELS='$(foreach name,$(PARENT_MODELS),$(name)=$(abspath $(PARENT_$(name))))'

.PHONY: parent parent-checks test-parent-checks

parent:
	rm -rf $(PARENT_WORK)/results $(PARENT_WORK)/logs $(PARENT_WORK)/reports $(PARENT_WORK)/objects
	$(ORFS_PARENT) synth
	$(ORFS_PARENT) do-floorplan do-place do-cts
	$(ORFS_PARENT) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_PARENT) do-finish
	$(MAKE) --no-print-directory parent-checks

# Router violations, supply connection, timing from the models, picture
parent-checks:
	$(PARENT_CHECK_ENV) scripts/parent_checks.sh

# The same checks on broken copies of a finished build's inputs
test-parent-checks:
	$(PARENT_CHECK_ENV) scripts/parent_checks_test.sh

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Both run inside OpenROAD, which provides the odb module
OPENROAD_PYTHON := openroad -python -no_splash

.PHONY: check-floorplan test-check-floorplan

check-floorplan: $(STAMPS)/place.done
	$(OPENROAD_PYTHON) scripts/check_floorplan.py \
	    --floorplan $(RESULTS)/2_floorplan.odb \
	    --placed $(RESULTS)/3_place.odb \
	    --config flow/config.mk

test-check-floorplan: $(STAMPS)/place.done
	$(OPENROAD_PYTHON) tests/floorplan/check_floorplan_test.py $(RESULTS)

# The flow's stop on a net named after an instance, on the placed database
.PHONY: test-name-check
test-name-check: $(STAMPS)/place.done
	LCE_ROOT=$(CURDIR) LCE_DB=$(RESULTS)/3_place.odb \
	    openroad -no_init -no_splash -exit tests/checks/name_check_test.tcl

# ----------------------------------------------------------------------------
# Function and CI
# ----------------------------------------------------------------------------

SIGNOFF_CORES := 8

.PHONY: bench mutants early own-checks ci

# Testbench, coverage and mutants on the RTL. The goals wait for the full
# sign-off, since the outline goal needs a layout.
bench:
	signoff run signoff/lce.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

mutants:
	signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_function

# Constraints and taps of the placed database
early: $(STAMPS)/place.done
	signoff run signoff/lce.toml --early $(RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff_early

# Targets that signoff does not measure, on what the placed database allows
own-checks: $(STAMPS)/place.done
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(RESULTS)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_scan.py --db $(RESULTS)/3_place.odb --chains $(RESULTS)/scan_chains.txt
	$(MAKE) -C tests/reset4

ci: mutants place check-floorplan test-check-floorplan test-name-check early own-checks

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: scan-sim signoff

# Shift through every chain of the final netlist
scan-sim: $(STAMPS)/$(ECO_NAME).done
	python3 scripts/scan_shift_sim.py --netlist $(ECO_RESULTS)/6_final.v \
	    --chains $(ECO_RESULTS)/scan_chains.txt --work build/checks/scan_sim

# Release 1.1 targets of the hold repair
HOLD_BUFFERS_MAX      := 1900
HOLD_BUFFERS_SCAN_MAX := 500

# Every check runs even when an earlier one fails, and the target fails
# if any of them did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: views
	failed=0; \
	signoff run signoff/lce.toml -j $(SIGNOFF_CORES) --out build/signoff_full $(SIGNOFF_FLAGS) || failed=1; \
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(ECO_RESULTS)/6_final.odb || failed=1; \
	$(OPENROAD_PYTHON) scripts/check_scan.py --db $(ECO_RESULTS)/6_final.odb \
	    --chains $(ECO_RESULTS)/scan_chains.txt || failed=1; \
	scripts/check_insertion.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef || failed=1; \
	$(OPENROAD_PYTHON) scripts/check_network_length.py $(ECO_RESULTS)/6_final.odb || failed=1; \
	$(MAKE) check-floorplan || failed=1; \
	$(MAKE) check-views || failed=1; \
	$(MAKE) parent || failed=1; \
	$(MAKE) scan-sim || failed=1; \
	$(MAKE) power-breakdown || failed=1; \
	$(MAKE) -C tests/reset4 || failed=1; \
	$(OPENROAD_PYTHON) scripts/count_hold_buffers.py $(ECO_RESULTS)/6_final.odb \
	    --max-total $(HOLD_BUFFERS_MAX) --max-scan $(HOLD_BUFFERS_SCAN_MAX) || failed=1; \
	scripts/check_port_hold.sh $(ECO_RESULTS)/6_final.odb build/signoff_full/parasitics/FF.spef \
	    build/signoff_full || failed=1; \
	python3 scripts/congestion_map.py $(ECO_RESULTS)/6_final.def \
	    --out build/checks/congestion.png || failed=1; \
	exit $$failed

# Power of the final database by group, unit, clock gate and flavour, from
# the power run of the last full sign-off
.PHONY: power-breakdown test-power-breakdown

power-breakdown:
	$(OPENROAD_PYTHON) scripts/power_breakdown.py --signoff build/signoff_full \
	    --odb $(ECO_RESULTS)/6_final.odb \
	    --work build/checks/power_breakdown --out build/checks/power_breakdown.rst

test-power-breakdown:
	tests/checks/power_breakdown_test.sh build/signoff_full $(ECO_RESULTS)/6_final.odb

# Layout picture and routing-usage map of the final database for runs/
LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_128x64.lef \
              $(LEF_DIR)/fakeram_256x128.lef

.PHONY: pictures
pictures: $(STAMPS)/$(ECO_NAME).done
	mkdir -p build/pictures
	python3 scripts/layout_picture.py --def $(ECO_RESULTS)/6_final.def \
	    --lef $(LAYOUT_LEFS) --out build/pictures/routed.png
	python3 scripts/congestion_map.py $(ECO_RESULTS)/6_final.def \
	    --out build/pictures/congestion.png

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean

clean:
	rm -rf $(FLOW_DIR)
