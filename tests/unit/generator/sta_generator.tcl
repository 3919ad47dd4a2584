# ============================================================================
# sta_generator.tcl  Placed register-to-register timing of the generator
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set build_dir build/unit_generator/synth

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach library [glob $build_dir/lib/*.lib] {
  read_liberty $library
}
read_verilog $build_dir/lce_generator.v
link_design lce_generator

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The 1.0 GHz clock less 240 ps of uncertainty leaves about 600 ps of logic
# between clock-to-output and setup at the slow corner.
set period [expr {[info exists ::env(GENERATOR_PERIOD)] ? $::env(GENERATOR_PERIOD) : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty 240 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A rough placement gives wire loads and room for the fanout buffers
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
source $platform/setRC.tcl
global_placement -density 0.6
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 12 -format end -digits 1
report_checks -path_delay max -fields {fanout} -digits 1

set slack [worst_slack -max]
if {$slack < 0} {
  puts [format "TIMING FAIL worst slack %.1f ps" $slack]
  exit 1
}
puts [format "TIMING PASS worst slack %.1f ps" $slack]
