# ============================================================================
# post_cts.tcl  SRAM clock pins on the tree, then repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Leaf buffers beside their flops
# ----------------------------------------------------------------------------

# The builder places a gate's leaf buffers near the gate. The register-file
# words hidden[8] to hidden[11] have flops on both sides of u_spectrum0,
# and their gates stand west of it, so in run 18 the builder left the
# buffers of the east leaves at x = 19.8 um, 30 to 41 um from their flops,
# and the leaf nets ran around the macro: 64.2 ps of clock-pin slew at TT
# against the 60 ps limit. A leaf buffer more than 20 um from the medoid of
# its flops is moved onto that medoid, with the builder's dummy loads on its
# net; the wire to the macro's far side is then on the branch net, which a
# BUFx16f drives. Detailed placement at the
# end of this step legalises it.
set leaf_move_limit [expr {20 * $dbu}]
set leaves_moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set sinks  {}
    set dummies {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [[$iterm getInst] getLocation]
        } elseif {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$driver eq "NULL" || [llength $sinks] == 0 || $others > 0} {
        continue
    }
    if {![string match clkbuf_* [$driver getName]] ||
        ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
    }
    set medoid   {}
    set shortest inf
    foreach sink $sinks {
        set sum 0
        foreach other $sinks {
            incr sum [expr {abs([lindex $sink 0] - [lindex $other 0]) + abs([lindex $sink 1] - [lindex $other 1])}]
        }
        if {$sum < $shortest} {
            set shortest $sum
            set medoid   $sink
        }
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [lindex $medoid 0]) + abs($y - [lindex $medoid 1])}]
    if {$distance > $leaf_move_limit} {
        $driver setLocation {*}$medoid
        foreach dummy $dummies {
            $dummy setLocation {*}$medoid
        }
        incr leaves_moved
        puts [format "post_cts: leaf %-56s moved %5.1f um to its flops" [$driver getName] \
            [expr {double($distance) / $dbu}]]
    }
}
puts "post_cts: $leaves_moved leaf buffers moved to their flops"

# ----------------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------------

# Clock port behind buffers only, or an empty name
proc lce_buffered_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^BUF} [[$cell getMaster] getName]]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A leaf is a tree buffer's net whose every load is a flop clock pin
set leaves [dict create clk {} cfg_clk {}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set flops  0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        } else {
            incr others
        }
    }
    if {$driver eq "NULL" || $flops == 0 || $others > 0} {
        continue
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set root [lce_buffered_root $net]
    if {![dict exists $leaves $root]} {
        continue
    }
    set location [[$driver getInst] getLocation]
    dict lappend leaves $root [list $net [lindex $location 0] [lindex $location 1]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# A macro clock pin loads 25 fF, as much as three leaves of flops, and hung
# on a leaf it was clocked 60 ps after the registers. Each pin gets its own
# buffer beside the macro, fed from the net that feeds the nearest leaf of
# its clock, so it sits at the level of that leaf.
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach entry $::lce_macro_clock_pins {
    lassign $entry inst_name pin_name clock_port
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    set box   [$iterm getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest  NULL
    set shortest inf
    foreach leaf [dict get $leaves $clock_port] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $shortest} {
            set shortest $distance
            set nearest  $net
        }
    }
    if {$nearest eq "NULL"} {
        error "post_cts: no $clock_port leaf for $inst_name/$pin_name"
    }
    foreach leaf_iterm [$nearest getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set feed [[[$leaf_iterm getInst] findITerm A] getNet]
        }
    }

    # Just outside the macro edge nearest the pin
    set outline [$macro getBBox]
    set place [lindex [lsort -real -index 0 [list \
        [list [expr {abs($x - [$outline xMin])}] [expr {[$outline xMin] - 2 * $dbu}] $y] \
        [list [expr {abs($x - [$outline xMax])}] [expr {[$outline xMax] + $dbu}]     $y] \
        [list [expr {abs($y - [$outline yMin])}] $x [expr {[$outline yMin] - 2 * $dbu}]] \
        [list [expr {abs($y - [$outline yMax])}] $x [expr {[$outline yMax] + $dbu}]]]] 0]

    # The buffer and its net take names of their own, since a net named
    # after an instance is misread by SPEF readers and refused by Yosys
    set stem   [string map {. _ \\ {} [ _ ] _} sram_${inst_name}_$pin_name]
    set buffer [odb::dbInst_create $block $sram_master clkbuf_$stem]
    set net    [odb::dbNet_create $block clknet_$stem]
    $net setSigType CLOCK
    $buffer setLocation [lindex $place 1] [lindex $place 2]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "post_cts: %-24s %-5s from %-32s %6.1f um" $inst_name $pin_name \
        [$feed getName] [expr {double($shortest) / $dbu}]]
}

source $::env(LCE_ROOT)/flow/name_check.tcl
lce_check_net_names post_cts

# ----------------------------------------------------------------------------
# Tree buffer sizes
# ----------------------------------------------------------------------------

# The builder used BUFx16f everywhere, and its leaves drove a median of
# 9 fF with 16 ps of slew at SS. The tree was 36 % of the logic power on the
# workload of release 1.0.1. Each leaf buffer now takes the smallest of the
# sizes below, in LVT, whose flops see at most 25 ps at SS on placement
# estimates. At 35 ps three leaves of the register file, routed around the
# SRAM banks, read twice their estimate and broke the 60 ps clock-pin slew
# limit at TT. The branches above the leaves keep BUFx16f SLVT: sized the
# same way, a 150 um branch read 25 ps on estimates and 83 ps once routed,
# and the worst insertion rose to 359 ps at SS.
set clock_slew_limit 25
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement

proc lce_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set leaf_buffers   {}
set branch_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_sram_* $name]} {
        continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set flops 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaf_buffers $inst
    } else {
        lappend branch_buffers $inst
    }
}

# A leaf whose flops still see more than the limit after its first pass
# is upsized once more, until every leaf meets it or is at BUFx16f
set sizes_order {BUFx4f BUFx6f BUFx12f BUFx16f}
foreach inst $leaf_buffers {
    set cell [get_cells [$inst getName]]
    foreach size $sizes_order {
        replace_cell $cell ${size}_ASAP7_75t_L
        if {[lce_load_slew $inst] <= $clock_slew_limit} {
            break
        }
    }
}
for {set pass 1} {$pass <= 4} {incr pass} {
    set upsized 0
    foreach inst $leaf_buffers {
        if {[lce_load_slew $inst] <= $clock_slew_limit} {
            continue
        }
        regexp {^(BUFx\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size
        set index [lsearch $sizes_order $size]
        if {$index < [llength $sizes_order] - 1} {
            replace_cell [get_cells [$inst getName]] [lindex $sizes_order [incr index]]_ASAP7_75t_L
            incr upsized
        }
    }
    puts "post_cts: sizing pass $pass upsized $upsized leaf buffers"
    if {$upsized == 0} {
        break
    }
}
set sizes [dict create]
set over 0
foreach inst $leaf_buffers {
    dict incr sizes [[$inst getMaster] getName]
    if {[lce_load_slew $inst] > $clock_slew_limit} {
        incr over
    }
}
puts "post_cts: $over leaf buffers drive flops above $clock_slew_limit ps at the strongest size"
puts "post_cts: [llength $leaf_buffers] leaf buffers sized, [llength $branch_buffers] branch buffers kept"
dict for {master count} $sizes {
    puts [format "post_cts: %6d %s" $count $master]
}

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the SDC is read again before
# repair. ORFS has unset SDC_FILE by now, hence LCE_SDC.
set ::clock_tree_built 1
read_sdc $::env(LCE_SDC)
estimate_parasitics -placement

# The chains are stitched again by clock leaf before hold repair. A few
# new links run between leaves far apart, and their slew is repaired first.
source $::env(LCE_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement
repair_design_helper

report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Hold is repaired with the platform's delay cells HB1xp67 to HB4xp67 as
# well as buffers. The platform's dont-use pattern *xp* bars them with the
# small cells; they are freed for hold repair only, after setup repair, so
# that no other repair takes them. Run 18, with buffers alone, inserted 1,697
# hold buffers here and 239 at global route, 1,936 against the target of
# 1,900.
repair_timing_helper -setup
set hold_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[llength $hold_delay_cells] == 0} {
    error "post_cts: no HB delay cells in the libraries"
}
unset_dont_use $hold_delay_cells
repair_timing_helper -hold
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
