# ============================================================================
# config.mk  ORFS settings for lce on ASAP7
# ============================================================================

export LCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = lce
export DESIGN_NICKNAME = lce

export LCE_RTL_DIR   ?= $(LCE_ROOT)/rtl
export VERILOG_FILES ?= $(wildcard $(LCE_RTL_DIR)/*_pkg.sv) \
                        $(filter-out %_pkg.sv,$(sort $(wildcard $(LCE_RTL_DIR)/*.sv)))

# Read again after the tree by the post-CTS hook, when SDC_FILE is unset
export LCE_SDC  = $(LCE_ROOT)/flow/lce_flow.sdc
export SDC_FILE = $(LCE_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(LCE_ROOT)/flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The quarter-wave cosine ROM reads as a 512 x 15 memory, which maps to
# gates. The flow's limit of 4096 bits is meant for storage.
export SYNTH_MEMORY_MAX_BITS  = 8192

# Yosys 0.69 crashes in fsm_extract on the lane and generator state
# registers, so FSM recoding is left out.
export SYNTH_ARGS             = -noabc -nofsm

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# ORFS needs a starting outline. flow/floorplan.tcl replaces it with the
# frozen one below.
export CORE_UTILIZATION  = 48
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN       = 2.16

# Frozen outline (specification, section 8): core 214.704 x 153.360 um at
# (2.16, 2.16) um, die 219.024 x 157.680 um. It was derived once from the
# frozen netlist at 48 % utilization and aspect 1.4, and is now a fixed
# figure, so that no synthesis setting can move it. flow/floorplan.tcl
# still prints the utilization that the netlist reaches in it.
export LCE_CORE_WIDTH    = 214.704
export LCE_CORE_HEIGHT   = 153.360

export LCE_UTILIZATION   = 0.48
export LCE_ASPECT        = 1.4
export LCE_NETWORK_BAND  = 50
export LCE_SPECTRUM_EDGE = 20

export PRE_FLOORPLAN_TCL  = $(LCE_ROOT)/flow/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(LCE_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS     = $(LCE_ROOT)/flow/pins.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(LCE_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export PRE_RESIZE_TCL         = $(LCE_ROOT)/flow/pre_resize.tcl

# Chains are stitched once every flop has its global place, and before
# repair, so that the scan_en tree and the links are buffered with the rest
export POST_GLOBAL_PLACE_TCL  = $(LCE_ROOT)/flow/scan_stitch.tcl

# Clock tree, routing and finishing are set in their own file, so that a
# change there leaves synthesis and placement as they are
include $(LCE_ROOT)/flow/backend.mk
