# ============================================================================
# backend.mk  ORFS settings from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LCE_ROOT)/flow/post_cts.tcl
export PRE_CTS_TCL            = $(LCE_ROOT)/flow/pre_cts.tcl

# The builder places one strong buffer everywhere, and flow/post_cts.tcl
# then sizes each tree buffer to its load
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL

# Leaves of at most 20 flops within 40 um took 7 ps off the mean insertion
# and 28 ps off the worst pin, against the builder's clusters by buffer
# load. CTS_ARGS replaces the flags that ORFS derives from the variables
# above, so they are repeated here.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list $(CTS_BUF_LIST) \
                                -sink_clustering_size 20 \
                                -sink_clustering_max_diameter 40

# Hold is repaired at the fast corner to the 8 ps uncertainty of the SDC
# alone. Port paths and SRAM pins carry margins of their own in
# flow/lce_flow.sdc.
export HOLD_SLACK_MARGIN      = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(LCE_ROOT)/flow/pre_global_route.tcl

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# The register files come with an empty layout
export GDS_ALLOW_EMPTY        = fake.*
