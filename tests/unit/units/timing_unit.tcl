# ============================================================================
# timing_unit.tcl  Register-to-register timing of a synthesized unit
# ============================================================================

set top      $::env(TOP)
set library  $::env(LIBRARY_DIR)
set output   $::env(OUTPUT_DIR)

foreach name {SIMPLE AO OA INVBUF SEQ} {
  read_liberty $library/$name.lib
}
read_verilog $output/$top.v
link_design $top

# The 1.0 GHz clock less 240 ps of uncertainty leaves about 600 ps of
# logic between clock-to-output and setup at the slow corner.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 240 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 4 [all_outputs]

report_checks -path_delay max -group_path_count 3 -format full -digits 1
report_worst_slack -max -digits 1
