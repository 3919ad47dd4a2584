# ============================================================================
# config.mk  ORFS settings for the trial parent of lce
# ============================================================================

export LCE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PARENT_DIR := $(LCE_ROOT)/flow/parent

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = lce_parent
export DESIGN_NICKNAME = lce_parent

export VERILOG_FILES      = $(PARENT_DIR)/lce_parent.sv
export SYNTH_HDL_FRONTEND = slang

# Read again after the tree by the post-CTS hook, when SDC_FILE is unset
export LCE_PARENT_SDC = $(PARENT_DIR)/lce_parent_func.sdc
export SDC_FILE       = $(LCE_PARENT_SDC)

# The block comes from its hand-off views only. The Makefile names the LEF
# and, for each corner, the model that the flow reads.
export ADDITIONAL_LEFS = $(LCE_PARENT_LEF)
export ADDITIONAL_LIBS = $(LCE_PARENT_SLOW_LIB)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LCE_PARENT_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LCE_PARENT_FAST_LIB)

export LAYER_PARASITICS_FILE = $(LCE_ROOT)/flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The block sits at (21.6, 17.28) um. Its x is a whole number of M9 pitches
# (10.8 um), so the parent's M9 straps fall on the block's supply pins, and
# both offsets are whole rows, sites and M4/M5 pitches, so the block's pins
# stay on the parent's tracks.
export LCE_BLOCK_X = 21.6
export LCE_BLOCK_Y = 17.28

export DIE_AREA  = 0 0 262.224 192.24
export CORE_AREA = 2.16 2.16 260.064 190.08

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export POST_FLOORPLAN_TCL = $(PARENT_DIR)/floorplan.tcl
export PDN_TCL            = $(PARENT_DIR)/pdn.tcl
export POST_PDN_TCL       = $(PARENT_DIR)/pdn_bridge.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The ports wired to the block stand in for the chip's own nets, so they
# get no buffers
export DONT_BUFFER_PORTS      = 1
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PARENT_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(PARENT_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
