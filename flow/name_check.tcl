# ============================================================================
# name_check.tcl  Stop on a net that bears the name of an instance
# ============================================================================
#
# A SPEF reader takes a node NAME:N of such a net for pin N of instance
# NAME, and Yosys refuses a netlist with a cell and a signal of one name, so
# the flow stops at the first step that would write one. Sourced by the
# clock-tree hook and the ECO steps.

proc lce_check_net_names {step} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            lappend clashes $name
        }
    }
    if {[llength $clashes]} {
        foreach name [lrange $clashes 0 9] {
            puts "$step: net $name bears the name of an instance"
        }
        error "$step: [llength $clashes] nets bear the name of an instance; SPEF and Yosys misread them"
    }
    puts "$step: no net bears the name of an instance"
}
