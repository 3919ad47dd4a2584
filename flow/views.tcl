# ============================================================================
# views.tcl  Timing model, abstract and constraints of the final block
# ============================================================================

# One view a session. LCE_VIEW is liberty, with one corner loaded, or sdc
# for one mode, which also writes the LEF abstract in functional mode.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LCE_VIEW_DB)

set view $::env(LCE_VIEW)
set mode $::env(LCE_VIEW_MODE)
set out  $::env(LCE_VIEW_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The model is written from the constraints without their port driver,
# which would otherwise add the driver's delay to every arc and hide hold
# at the parent, and without their port loads, which the model would count
# into its pin capacitances and output delays on top of the parent's own.
set ::clock_tree_built 1
set sdc $::env(LCE_ROOT)/constraints/lce_$mode.sdc
if {$view eq "liberty"} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
    if {$count != 1} {
        error "views: $count set_driving_cell lines in $sdc, one expected"
    }
    set count [regsub -all -line {^set_load .*$} $text {} text]
    if {$count != 2} {
        error "views: $count set_load lines in $sdc, two expected"
    }
    set sdc $out/lce_${mode}_model.sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
}
# The parasitics come first, since the port budgets of the SDC take their
# reference register from the extracted clock arrivals
read_spef $::env(LCE_VIEW_SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$view eq "liberty"} {
    set corner [lindex $::env(CORNERS) 0]
    set suffix [dict get {slow ss fast ff} $corner]

    # The model holds the latency inside the block, not the source's
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name lce_$suffix $out/lce_$suffix.lib
    puts "views: $out/lce_$suffix.lib"
} else {
    write_sdc -no_timestamp $out/lce_$mode.sdc
    puts "views: $out/lce_$mode.sdc"
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out/lce.lef
        puts "views: $out/lce.lef"
    }
}
