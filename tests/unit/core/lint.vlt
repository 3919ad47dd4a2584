`verilator_config
// ============================================================================
// lint.vlt  Lint waivers for the lce top level
// ============================================================================

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/lce.sv" -match "*'scan_in'*"

// Lanes run in lockstep and lane 0's side band speaks for all of them
lint_off -rule UNUSEDSIGNAL -file "*rtl/lce.sv" -match "*'lane_result_*"

// rst_n feeds the core reset synchronizer and the cfg_clk front end's
lint_off -rule SYNCASYNCNET -file "*rtl/lce.sv" -match "*'rst_n'*"
