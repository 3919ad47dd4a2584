# ============================================================================
# lce_parent_func.sdc  Functional mode constraints for the trial parent
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off, as in the block's functional mode
set_case_analysis 0 [get_ports scan_en]

# Test bypasses inside the block are off
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_inputs]
set_load 8 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The block's models already hold its derated delays, so the block is
# left at 1
set_timing_derate -early 1.0 -cell_delay [get_cells u_lce]
set_timing_derate -late  1.0 -cell_delay [get_cells u_lce]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Harness
set_input_delay  {*}$outside     -max 500  [get_ports in_load]
set_input_delay  {*}$outside     -min 0    [get_ports in_load]
set_output_delay {*}$outside     -max 500  [get_ports in_ready]
set_output_delay {*}$outside     -min 0    [get_ports in_ready]
set_input_delay  {*}$cfg_outside -max 2000 [get_ports cfg_load]
set_input_delay  {*}$cfg_outside -min 0    [get_ports cfg_load]
set_output_delay {*}$cfg_outside -max 2000 [get_ports cfg_done]
set_output_delay {*}$cfg_outside -min 0    [get_ports cfg_done]

# Test, wired straight to the block, with the block's own budgets
set test_inputs      [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cfg_test_inputs  [get_ports scan_in[8]]
set cfg_test_outputs [get_ports scan_out[8]]
set_input_delay  {*}$outside     -max 500 $test_inputs
set_input_delay  {*}$outside     -min 0   $test_inputs
set_output_delay {*}$outside     -max 500 $test_outputs
set_output_delay {*}$outside     -min 0   $test_outputs
set_input_delay  {*}$cfg_outside -max 500 $cfg_test_inputs
set_input_delay  {*}$cfg_outside -min 0   $cfg_test_inputs
set_output_delay {*}$cfg_outside -max 500 $cfg_test_outputs
set_output_delay {*}$cfg_outside -min 0   $cfg_test_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are wired straight to the block.
# Each path from them is bounded in wire and gate delay alone, which also
# covers rst_n at the block's cfg_clk checks.
set_input_delay {*}$outside     0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

# Assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
