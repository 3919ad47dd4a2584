# ============================================================================
# pre_global_route.tcl  Clock nets on the layers the tree was built for
# ============================================================================

# The tree was sized with M5 and M6 wire parasitics, so its nets are kept
# there. The platform would also give them M4 and M7.
set_routing_layers -signal M2-M7 -clock M5-M6

# Slew is repaired after global route to 20 % under the limit. In run 18 a
# 108-load net read 306 ps at SS on global-route parasitics, 14 ps under the
# 320 ps limit, and 362 ps once routed, which failed sign-off's slew check.
# The margin applies to the repair of this step only: the placement and
# clock-tree steps keep the limit itself.
set ::env(SLEW_MARGIN) 20
