# ============================================================================
# power_breakdown.tcl  Flop clock-pin internal power at TT
# ============================================================================
#
# Run by scripts/power_breakdown.py, which sets POWER_LIBS, POWER_ODB,
# POWER_SPEF, POWER_SDC, POWER_ACTIVITY and POWER_TABLE.

proc fail {text} {
    puts "power_breakdown: FAIL $text"
    exit 1
}

foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

if {[catch {

set_thread_count 4
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Design, parasitics and workload activity as at sign-off
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)

set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)

# The activity file fills an array in this namespace and then applies it
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# ----------------------------------------------------------------------------
# Flop internal power, full activity
# ----------------------------------------------------------------------------

set flops {}
foreach inst [sta::network_leaf_instances] {
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [get_property $inst ref_name]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} { fail "no flops in $::env(POWER_ODB)" }

set full {}
foreach inst $flops {
    lappend full [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

# ----------------------------------------------------------------------------
# Data pins and outputs quiet, clock running
# ----------------------------------------------------------------------------

# Only the density is zeroed. The duty stays, because the clock pin's energy
# tables are selected by the state of D, SE, SI and QN.
# All pins are read before any is set: each set drops the propagated
# activities, and a read after it would propagate them again.
set quiet {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set table [open $::env(POWER_TABLE).part w]
puts $table "instance\tinternal_w\tclock_internal_w"
foreach inst $flops internal $full {
    set clock [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $internal $clock] \t]
}
close $table
file rename -force $::env(POWER_TABLE).part $::env(POWER_TABLE)

} message]} { fail "clock-pin session: $message" }
puts "power_breakdown: [llength $flops] flops written to $::env(POWER_TABLE)"
