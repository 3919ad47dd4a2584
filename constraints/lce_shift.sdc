# ============================================================================
# lce_shift.sdc  Scan shift mode constraints for lce
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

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

# Shift mode: every scan flop takes SI, the clock gates pass the clock
# through their test enables and the SRAM enables are forced off
set_case_analysis 1 [get_ports scan_en]

# The kit's clock gates have their only rising CLK to GCLK arc as a
# default arc, beside conditional falling arcs on ENA + SE and on neither.
# With SE held at 1 the timer keeps a conditional arc alone, no rising edge
# reaches a register behind a gate, and those registers would be untimed in
# shift. The gates' test enables are held at 0 here instead, which keeps the
# default arc: every register behind a gate is timed with the rising edge
# that reaches it through its gate, and the port budgets below count from
# the mean arrival at all registers.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == SE"]

# The reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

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

# The SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Input stream
set in_inputs  [get_ports {in_tdata[*] in_tvalid in_tuser in_tlast}]
set in_outputs [get_ports in_tready]
set_input_delay  {*}$outside -max 3000 $in_inputs
set_input_delay  {*}$outside -min 0    $in_inputs
set_output_delay {*}$outside -max 3000 $in_outputs
set_output_delay {*}$outside -min 0    $in_outputs

# Gate stream
set x2_inputs  [get_ports {x2_tdata[*] x2_tvalid x2_tlast}]
set x2_outputs [get_ports x2_tready]
set_input_delay  {*}$outside -max 3000 $x2_inputs
set_input_delay  {*}$outside -min 0    $x2_inputs
set_output_delay {*}$outside -max 3000 $x2_outputs
set_output_delay {*}$outside -min 0    $x2_outputs

# Output stream
set out_inputs  [get_ports out_tready]
set out_outputs [get_ports {out_tdata[*] out_tvalid out_tlast}]
set_input_delay  {*}$outside -max 3000 $out_inputs
set_input_delay  {*}$outside -min 0    $out_inputs
set_output_delay {*}$outside -max 3000 $out_outputs
set_output_delay {*}$outside -min 0    $out_outputs

# Register port
set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# Test, chains 0 to 7 on clk and chain 8 on cfg_clk
set test_inputs      [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cfg_test_inputs  [get_ports scan_in[8]]
set cfg_test_outputs [get_ports scan_out[8]]
set_input_delay  {*}$outside     -max 3000 $test_inputs
set_input_delay  {*}$outside     -min 0    $test_inputs
set_output_delay {*}$outside     -max 3000 $test_outputs
set_output_delay {*}$outside     -min 0    $test_outputs
set_input_delay  {*}$cfg_outside -max 3000 $cfg_test_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_test_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_test_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_test_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The tester holds both resets inactive while it shifts, as the test
# procedure in the Cagayan-LCE Integration Notes, section 3, states.
# With test_mode the synchronizers pass a reset straight to every reset pin
# of its domain, so an assertion would clear the chains; shift times none.
# Functional mode times the resets, with their 1 ns bound.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and cfg_clk are asynchronous. Requests and acknowledges cross through
# two-flop synchronizers, and the held address, data and read data cross as
# qualified data, so each crossing is bounded in wire delay only.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# The synchronizers and the qualifying handshake cover hold across the crossing
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
