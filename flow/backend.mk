# ============================================================================
# backend.mk  ORFS settings from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LCE_ROOT)/flow/post_cts.tcl
export PRE_CTS_TCL            = $(LCE_ROOT)/flow/pre_cts.tcl

# One strong buffer for the whole tree, in SLVT for the shorter insertion
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL

# Hold is repaired at the fast corner with room for the difference between
# placement estimates and extracted parasitics
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(LCE_ROOT)/flow/pre_global_route.tcl

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# The register files come with an empty layout
export GDS_ALLOW_EMPTY        = fake.*
