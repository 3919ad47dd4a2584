# ============================================================================
# pre_global_route.tcl  Clock nets on the layers the tree was built for
# ============================================================================

# The tree was sized with M5 and M6 wire parasitics, so its nets are kept
# there. The platform would also give them M4 and M7.
set_routing_layers -signal M2-M7 -clock M5-M6

# Slew is repaired after global route to 30 % under the limit. In run 18 a
# 108-load net read 306 ps at SS on global-route parasitics and 362 ps once
# routed, and with a 20 % margin a 130-load net of run 21 read 328 ps at FF
# once routed, both against the 320 ps limit. The margin applies to the
# repair of this step only: the placement and clock-tree steps keep the
# limit itself.
set ::env(SLEW_MARGIN) 30

# Port paths are repaired here 25 ps below their sign-off budgets, 5 ps
# more than after the tree, because in run 21 in_tdata[13] read 10.00 ps of
# hold at sign-off, at the edge of the 10 ps that a parent is promised.
set ::clock_tree_built 1
set ::lce_port_hold_margin 25
read_sdc $::env(LCE_SDC)
