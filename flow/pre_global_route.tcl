# ============================================================================
# pre_global_route.tcl  Clock nets on the layers the tree was built for
# ============================================================================

# The tree was sized with M5 and M6 wire parasitics, so its nets are kept
# there. The platform would also give them M4 and M7.
set_routing_layers -signal M2-M7 -clock M5-M6
