# ============================================================================
# sta_lane.tcl  Lane-alone timing estimate at the slow corner
# ============================================================================

set build_dir build/unit_lane/synth

foreach library [glob $build_dir/lib/*.lib] {
  read_liberty $library
}
read_verilog $build_dir/lce_lane.v
link_design lce_lane

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Ideal clock, so the estimate is logic and register overhead alone
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  300 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk [all_outputs]
set_load 0.002 [all_outputs]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 0
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_tns
report_wns
