# ============================================================================
# post_cts.tcl  Column balance and repair against the built parent tree
# ============================================================================

# The port budgets count from the mean clock arrival at the parent flops,
# which exists only once the tree is built. ORFS has unset SDC_FILE by now,
# hence LCE_PARENT_SDC.
set ::clock_tree_built 1
read_sdc $::env(LCE_PARENT_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Column balance
# ----------------------------------------------------------------------------

# The builder balances the block's clock pin against the register tree,
# but it judged the two column trees by their depth and clocked the east
# column 51 ps after the west one. Buffers go ahead of the earlier
# column's root, one at a time, until the two means lie within half a
# buffer delay.
set block [ord::get_db_block]

set ::lce_parent_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# Mean of the latest rising arrivals at the clk flops of one column, in ps
proc column_mean {side} {
    set times {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set west [expr {[lindex [$inst getLocation] 0] < $::lce_parent_middle}]
        if {$west != ($side eq "west")} {
            continue
        }
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            set latest ""
            while {[$paths has_next]} {
                set time [[$paths next] arrival]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
            $paths finish
            if {$latest ne ""} {
                lappend times $latest
            }
        }
    }
    if {![llength $times]} {
        error "post_cts: no clock arrival at the $side clk flops"
    }
    return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

set delay_master BUFx4f_ASAP7_75t_R
for {set step 0} {$step < 8} {incr step} {
    sta::worst_slack_cmd max
    set west [column_mean west]
    set east [column_mean east]
    puts [format "post_cts: clk column means west %.1f ps, east %.1f ps" $west $east]
    if {$step > 0 && abs($west - $east) < $last_gain / 2} {
        break
    }
    set early [expr {$west < $east ? "west" : "east"}]
    set root  [$block findInst clk_${early}_root]
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell $delay_master -load_pins [list clk_${early}_root/A] \
        -buffer_name clk_${early}_delay_$step -net_name clk_${early}_feed_$step \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gain [expr {abs($west - $east) - abs([column_mean west] - [column_mean east])}]
    set last_gain [expr {max($gain, 1.0)}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
