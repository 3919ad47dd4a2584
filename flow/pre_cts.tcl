# ============================================================================
# pre_cts.tcl  Clock roots, gates and SRAM pins before the tree
# ============================================================================

# The tree is routed on M5 and M6. The platform's single clock wire value
# of 51 ohm/um would make the builder add levels that the route never needs.
set_wire_rc -clock -layers {M5 M6}

# ----------------------------------------------------------------------------
# Root buffers at the clock pins
# ----------------------------------------------------------------------------

# The port's driver is modelled as a BUFx2, and it drove the wire to the
# tree's first buffer in the middle of the die, which cost 110 ps at the
# slow corner. A strong buffer beside each pin takes that wire instead.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

foreach clock_port {clk cfg_clk} {
    set bterm [$block findBTerm $clock_port]
    set net   [$bterm getNet]
    set box   [$bterm getBBox]
    set x     [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y     [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]

    set root_net [odb::dbNet_create $block ${clock_port}_root]
    $root_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }

    set buffer [odb::dbInst_create $block $root_master ${clock_port}_root_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root_net
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Placement leaves a gate near its enable logic, and its x1 output then
# drove 40 um of wire to the root of its own tree (66 ps at the slow
# corner). Each gate is moved to the centre of its registers instead.
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            set location [[$iterm getInst] getLocation]
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
            incr sinks
        }
    }
    if {$sinks > 0} {
        $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The builder puts macros on a tree of their own, which clocked them well
# before their registers. Their clock pins are taken off the clock net here
# and hung on register leaves by post_cts.tcl.
set ::lce_macro_clock_pins {}

foreach clock_port {clk cfg_clk} {
    set net [$block findNet ${clock_port}_root]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend ::lce_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $clock_port]
        $iterm disconnect
    }
}

puts "pre_cts: [llength $::lce_macro_clock_pins] macro clock pins held off the tree"
