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
# Clock gate clones
# ----------------------------------------------------------------------------

# A lane gate clocked 2,800 registers spread over 90 x 100 um, so its own
# tree took five levels after the gate. Every gate with more than 160
# registers is cloned, on the same CLK, ENA and SE nets, once for each
# cluster of its registers, and each clone is placed at its cluster's
# centre. The x4 SLVT gate drives the first buffer in 19 ps, where the x1
# took 39 to 50 ps.
set clone_limit  160
set clone_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

# Lloyd's k-means on register locations, seeded along the longer axis
proc lce_clusters {points count} {
    set xs     [lmap point $points {lindex $point 0}]
    set ys     [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]

    set total   [llength $sorted]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lrange [lindex $sorted [expr {($k * $total + $total / 2) / $count}]] 0 1]
    }

    for {set pass 0} {$pass < 20} {incr pass} {
        set labels {}
        foreach point $points {
            lassign $point x y
            set best     0
            set shortest inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $shortest} {
                    set shortest $distance
                    set best     $k
                }
            }
            lappend labels $best
        }

        set sums [lrepeat $count {0 0 0}]
        foreach point $points label $labels {
            lassign [lindex $sums $label] sum_x sum_y members
            lset sums $label [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr members]]
        }

        set moved 0
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $sums $k] sum_x sum_y members
            if {$members == 0} {
                continue
            }
            set centre [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
            if {$centre ne [lindex $centres $k]} {
                set moved 1
            }
            lset centres $k $centre
        }
        if {!$moved} {
            break
        }
    }
    return [list $labels $centres]
}

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

foreach gate $gates {
    $gate swapMaster $clone_master
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set count [expr {([llength $loads] + $clone_limit - 1) / $clone_limit}]
    if {$count < 2} {
        continue
    }

    lassign [lce_clusters $loads $count] labels centres
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] x y
        if {$k == 0} {
            $gate setLocation [expr {int($x)}] [expr {int($y)}]
            continue
        }
        set clone [odb::dbInst_create $block $clone_master [$gate getName]_$k]
        set net   [odb::dbNet_create $block [$gated getName]_$k]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        $clone setLocation [expr {int($x)}] [expr {int($y)}]
        $clone setPlacementStatus PLACED
        foreach load $loads label $labels {
            if {$label == $k} {
                [lindex $load 2] disconnect
                [lindex $load 2] connect $net
            }
        }
    }
    puts [format "pre_cts: %-48s %5d registers on %2d gates" [$gate getName] [llength $loads] $count]
}

# A lane's enable now runs to 18 gates across the lane, and its NAND2x1
# drove 130 fF at a slew of 800 ps to 2 ns. Repair after the tree fixes
# setup only, so the enables are buffered here, before the tree is built.
estimate_parasitics -placement
repair_design_helper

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
