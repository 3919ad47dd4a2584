# ============================================================================
# sta_lane.tcl  Lane-alone timing estimate at the slow corner
# ============================================================================

set threshold [expr {[info exists ::env(LANE_VT)] ? $::env(LANE_VT) : "RVT"}]
set build_dir build/unit_lane/synth_$threshold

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
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 0
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_tns
report_wns
