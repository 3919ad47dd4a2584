# ============================================================================
# views.tcl  Abstract and constraints of the final block
# ============================================================================

# One mode a session. The functional session also writes the LEF abstract.
# The Liberty models come from flow/timing_model.tcl.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LCE_VIEW_DB)

set mode $::env(LCE_VIEW_MODE)
set out  $::env(LCE_VIEW_DIR)
file mkdir $out

# The parasitics come first, since the port budgets of the SDC take their
# reference register from the extracted clock arrivals
set ::clock_tree_built 1
read_spef $::env(LCE_VIEW_SPEF)
read_sdc $::env(LCE_ROOT)/constraints/lce_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out/lce_$mode.sdc
puts "views: $out/lce_$mode.sdc"
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/lce.lef
    puts "views: $out/lce.lef"
}
