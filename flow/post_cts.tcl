# ============================================================================
# post_cts.tcl  Port budgets against the built tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the SDC is read again before
# repair. ORFS has unset SDC_FILE by now, hence LCE_SDC.
set ::clock_tree_built 1
read_sdc $::env(LCE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
