# ============================================================================
# lce_flow.sdc  Flow constraints, functional with scan_en free
# ============================================================================

source $::env(LCE_ROOT)/constraints/lce_func.sdc

# The flow times scan_en free, so that repair buffers its net to every scan
# flop and the shift paths get hold repair. Sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, at the 10 ns shift
# period, so its setup spans ten functional cycles. Hold stays on the
# launching edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]

# The crossing bound from clk to cfg_clk also caught scan_en on its way to
# the cfg_clk chain, and after the tree it asked for 500 ps across the die.
# scan_en has the shift period there too.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks cfg_clk]
