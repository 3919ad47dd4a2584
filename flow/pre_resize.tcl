# ============================================================================
# pre_resize.tcl  Buffer the test_mode net before repair
# ============================================================================

# Repair skips nets under case analysis, which left test_mode unbuffered
# across the die, and its slew reached every SRAM enable through gates it
# holds open. One round of repair_design with test_mode free builds its
# tree, and the case analysis is then set again, so that no path through
# the test bypass is timed at the functional period.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
