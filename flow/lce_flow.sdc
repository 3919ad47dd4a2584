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

# Port-path hold margin. The block is instanced 64 times, and a parent's
# flat timing reads port-path hold a few picoseconds worse than the block
# alone, so the block keeps at least 10 ps of hold slack at FF on every path
# from an input port and to an output port (integration notes, port
# budgets). The flow repairs those paths against minimum external delays
# that lie 20 ps below the sign-off budgets: the 10 ps promised, and 10 ps
# for the step from placement estimates to extracted parasitics, which took
# 10.6 ps off the worst SRAM hold path of release 1.0. The resets carry no
# hold relation and keep their budget. The ECO sets the margin to 0 and
# judges the sign-off budgets.
if {![info exists ::lce_port_hold_margin]} {
    set ::lce_port_hold_margin 20
}
set lce_port_min [expr {-$::lce_port_hold_margin}]
foreach {reference inputs outputs} [list \
        $outside     $in_inputs       $in_outputs \
        $outside     $x2_inputs       $x2_outputs \
        $outside     $out_inputs      $out_outputs \
        $cfg_outside $cfg_inputs      $cfg_outputs \
        $outside     $test_inputs     $test_outputs \
        $cfg_outside $cfg_test_inputs $cfg_test_outputs] {
    set_input_delay  {*}$reference -min $lce_port_min $inputs
    set_output_delay {*}$reference -min $lce_port_min $outputs
}

# The scan inputs drive the first flop of their chain through the port
# buffer alone, so their hold is the clock skew between the reference
# register and that flop, which the placement estimates do not hold: in
# run 19 scan_in[5] was repaired to 20 ps on estimates and read 4.1 ps on
# the extraction, where every other port group kept 16 ps or more. They are
# repaired 10 ps further below the budgets. The ECO sets this to 0 too.
if {![info exists ::lce_scan_in_hold_extra]} {
    set ::lce_scan_in_hold_extra 10
}
set lce_scan_min [expr {-$::lce_port_hold_margin - $::lce_scan_in_hold_extra}]
set_input_delay {*}$outside     -min $lce_scan_min [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$cfg_outside -min $lce_scan_min $cfg_test_inputs

# SRAM hold margin. Register-to-register paths are repaired to the 8 ps
# hold uncertainty alone. The SRAM input pins keep 12 ps more, because the
# SRAM write and address paths lost up to 10.6 ps from placement estimates
# to extracted parasitics in release 1.0, where other paths lost less. The
# ECO sets this margin to 0 as well.
if {![info exists ::lce_sram_hold_margin]} {
    set ::lce_sram_hold_margin 12
}
# With a margin of 0 the pins get the clock's own 8 ps, since a session
# that has read an SDC with the margin keeps the pin value otherwise: the
# ECO of runs 18 and 19 read the SRAM pins with 20 ps that way.
set lce_sram_clocks [get_pins -quiet {u_*.u_macro/clk u_*.u_macro/wclk u_*.u_macro/rclk}]
if {[llength $lce_sram_clocks] > 0} {
    set_clock_uncertainty -hold [expr {8 + $::lce_sram_hold_margin}] $lce_sram_clocks
}
