# ============================================================================
# Makefile  Scan stitching, chain check and shift simulation
# ============================================================================

ROOT    := $(abspath ../..)
WORK    ?= $(ROOT)/build/scan
PYTHON  ?= python3

# A placed database is stitched on a copy. For the flow's own netlist, give
#   make check sim DB=.../3_place.odb NETLIST=.../6_final.v CHAINS=.../scan_chains.txt
PLACED  ?= $(ROOT)/build/flow/results/lce/3_3_place_gp.odb
DB      ?= $(WORK)/scan.odb
NETLIST ?= $(WORK)/scan.v
CHAINS  ?= $(WORK)/scan_chains.txt

OPENROAD        := openroad -no_splash -exit -threads 4
OPENROAD_PYTHON := openroad -python -no_splash

.PHONY: stitch check test-check sim test-sim test

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

stitch:
	mkdir -p $(WORK)
	cp $(PLACED) $(WORK)/placed.odb
	LCE_ROOT=$(ROOT) LCE_SCAN_CHAINS=$(WORK)/scan_chains.txt \
	SCAN_PLACED=$(WORK)/placed.odb SCAN_DB=$(WORK)/scan.odb SCAN_NETLIST=$(WORK)/scan.v \
	    $(OPENROAD) stitch_copy.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check:
	cd $(ROOT) && $(OPENROAD_PYTHON) scripts/check_scan.py --db $(DB) --chains $(CHAINS)

test-check:
	cd $(ROOT) && $(OPENROAD_PYTHON) tests/scan/check_scan_test.py --db $(DB) --chains $(CHAINS)

sim:
	$(PYTHON) $(ROOT)/scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(CHAINS) --work $(WORK)/sim

test-sim:
	$(PYTHON) scan_shift_sim_test.py --netlist $(NETLIST) --chains $(CHAINS) --work $(WORK)/sim_test

test: test-check test-sim
