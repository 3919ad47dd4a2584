# ============================================================================
# pre_cts.tcl  Clock wire parasitics and local clk roots
# ============================================================================

# The tree is sized with M5 and M6 wire, as in the block. The platform's
# single clock wire value of 51 ohm/um would add levels the route never needs.
set_wire_rc -clock -layers {M5 M6}

# ----------------------------------------------------------------------------
# West and east clk roots
# ----------------------------------------------------------------------------

# The clk flops stand in two columns, west and east of the block. One tree
# over both put every branch point inside the block, and legalizing moved
# all its buffers below the block, 50 um from their flops, with 74 ps of
# spread at SS. Each column gets a root buffer of its own at its centre,
# under which the builder makes a local tree. post_cts.tcl evens out the
# two columns.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set clock  [$block findNet clk]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set columns [dict create west {} east {}]
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict lappend columns [expr {[lindex [$inst getLocation] 0] < $middle ? "west" : "east"}] $iterm
}

dict for {side sinks} $columns {
    if {![llength $sinks]} {
        error "pre_cts: no clk flop on the $side side"
    }
    set buffer [odb::dbInst_create $block $master clk_${side}_root]
    set net    [odb::dbNet_create $block clk_$side]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    puts "pre_cts: [llength $sinks] clk flops on clk_$side"
}
detailed_placement
