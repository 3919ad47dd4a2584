# ============================================================================
# scan_stitch.tcl  Stitch the scan chains in placement order
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Input port behind buffers, and behind clock gates if asked. An inverter or
# any other driver gives an empty name.
proc scan_root {net through_gates} {
    for {set depth 0} {$depth < 64} {incr depth} {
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
        set master [[$cell getMaster] getName]
        if {$through_gates && [regexp {^ICG} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Bands of a serpentine through one half of a region. Items are
# {name x y}. The band size follows the half's flop density, so a band
# is about as high as three flop pitches.
proc scan_bands {items upward} {
    set count [llength $items]
    if {$count == 0} {
        return {}
    }
    set xs [lsort -real [lmap item $items {lindex $item 1}]]
    set ys [lsort -real [lmap item $items {lindex $item 2}]]
    set width  [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
    set band_size [expr {max(1, round(sqrt(3.0 * $count * $width / $height)))}]

    if {$upward} {
        set sorted [lsort -real -index 2 $items]
    } else {
        set sorted [lsort -real -decreasing -index 2 $items]
    }
    set bands {}
    for {set first 0} {$first < $count} {incr first $band_size} {
        lappend bands [lrange $sorted $first [expr {$first + $band_size - 1}]]
    }
    return $bands
}

# A region is walked up its left half and down its right half, so that the
# chain starts and ends at the bottom edge, near the scan pins. The top
# band of each half runs left to right, which joins the two halves.
proc scan_order {items} {
    set by_x  [lsort -real -index 1 $items]
    set split [expr {[llength $by_x] / 2}]
    set left  [scan_bands [lrange $by_x 0 [expr {$split - 1}]] 1]
    set right [scan_bands [lrange $by_x $split end] 0]

    set order {}
    set last [expr {[llength $left] - 1}]
    for {set band 0} {$band <= $last} {incr band} {
        if {($last - $band) % 2 == 0} {
            lappend order {*}[lsort -real -index 1 [lindex $left $band]]
        } else {
            lappend order {*}[lsort -real -decreasing -index 1 [lindex $left $band]]
        }
    }
    set band 0
    foreach members $right {
        if {$band % 2 == 0} {
            lappend order {*}[lsort -real -index 1 $members]
        } else {
            lappend order {*}[lsort -real -decreasing -index 1 $members]
        }
        incr band
    }
    return [lmap item $order {lindex $item 0}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set first_stage {\.first_stage\M}
set dbu         [$block getDbUnitsPerMicron]
set roots       [dict create]
set domains     [dict create clk {} cfg_clk {}]
set skipped     {}

foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $first_stage $name]} {
        lappend skipped $name
        continue
    }

    if {![$inst isPlaced]} {
        error "scan_stitch: $name is not placed"
    }

    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: $name has no clock"
    }
    set net_name [$clock_net getName]
    if {![dict exists $roots $net_name]} {
        dict set roots $net_name [scan_root $clock_net 1]
    }
    set root [dict get $roots $net_name]
    if {![dict exists $domains $root]} {
        error "scan_stitch: clock of $name reaches no clk or cfg_clk port through gates and buffers"
    }

    set box [$inst getBBox]
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
    dict lappend domains $root [list $name $x $y]
}

foreach name $skipped {
    puts "scan_stitch: $name left off the chains"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Chains 0 to 7 take eight strips of clk flops from left to right, each
# with the same flop count give or take one. Chain 8 takes every cfg_clk flop.
set clk_chains 8
set clk_flops  [lsort -real -index 1 [dict get $domains clk]]
set clk_count  [llength $clk_flops]
if {$clk_count < $clk_chains} {
    error "scan_stitch: only $clk_count clk scan flops"
}
if {[llength [dict get $domains cfg_clk]] == 0} {
    error "scan_stitch: no cfg_clk scan flops"
}

set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $clk_count / $clk_chains}]
    set next  [expr {($chain + 1) * $clk_count / $clk_chains}]
    lappend chains [list clk [scan_order [lrange $clk_flops $first [expr {$next - 1}]]]]
}
lappend chains [list cfg_clk [scan_order [dict get $domains cfg_clk]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_stitch: scan_en has no net"
}

set enable_roots [dict create]
set chain 0
foreach entry $chains {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }

    set position 0
    foreach name [lindex $entry 1] {
        set flop [$block findInst $name]

        set serial [$flop findITerm SI]
        $serial disconnect
        $serial connect $previous

        # The enable may already come through repair buffers
        set enable     [$flop findITerm SE]
        set enable_net [$enable getNet]
        set source     ""
        if {$enable_net ne "NULL"} {
            set key [$enable_net getName]
            if {![dict exists $enable_roots $key]} {
                dict set enable_roots $key [scan_root $enable_net 0]
            }
            set source [dict get $enable_roots $key]
        }
        if {$source ne "scan_en"} {
            $enable disconnect
            $enable connect $scan_enable
        }

        # A flop whose output the logic never reads gets a net for the link
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
            $output connect $previous
        }
        incr position
    }

    # The RTL ties scan_out low, through a port buffer after placement.
    # The tie is replaced by the last flop, and removed once it has no load.
    set port_net [$out_port getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$driver eq "NULL"} {
        if {$port_net ne "NULL"} {
            $out_port disconnect
        }
        $out_port connect $previous
    } else {
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^TIE} $master]} {
            set tie $cell
            $out_port disconnect
            $out_port connect $previous
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set buffer_in [$cell findITerm A]
            set tie       NULL
            set tie_net   [$buffer_in getNet]
            if {$tie_net ne "NULL"} {
                foreach iterm [$tie_net getITerms] {
                    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
                        set tie [$iterm getInst]
                    }
                }
            }
            if {$tie eq "NULL"} {
                error "scan_stitch: scan_out\[$chain\] buffer $master is not fed by a tie cell"
            }
            $buffer_in disconnect
            $buffer_in connect $previous
        } else {
            error "scan_stitch: scan_out\[$chain\] is driven by $master, not a tie"
        }
        set tie_net NULL
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie_net [$iterm getNet]
            }
        }
        if {$tie_net eq "NULL"} {
            odb::dbInst_destroy $tie
        } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    incr chain
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The flow buffers the ports before global placement, when scan_in has no
# load and scan_out only a tie, and it leaves both unbuffered. Each scan port
# therefore gets a buffer of its own here, beside its pin. Repair and hold
# buffers go behind it.
proc scan_port_buffer {block port direction} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "scan_stitch: no BUFx2_ASAP7_75t_L master"
    }
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan_stitch: $port has no net"
    }
    regsub -all {[\[\]]} $port {_} stem
    set stem [string trimright $stem _]
    set buffer [odb::dbInst_create $block $master "${stem}_port_buffer"]
    set inner  [odb::dbNet_create $block "${stem}_port_net"]

    # Every load, or the driver for an output, moves to the new net
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$direction eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }

    # Beside the pin, inside the core. Legalisation moves it onto a row.
    set core [$block getCoreArea]
    set pin  [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$buffer getName]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    puts "scan_stitch: [scan_port_buffer $block scan_in\[$chain\] INPUT] on scan_in\[$chain\]"
    puts "scan_stitch: [scan_port_buffer $block scan_out\[$chain\] OUTPUT] on scan_out\[$chain\]"
}

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------

# Every SDFH holds only QN, so a chain inverts once for each flop
if {[info exists ::env(LCE_SCAN_CHAINS)]} {
    set chain_file $::env(LCE_SCAN_CHAINS)
} else {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set out [open $chain_file w]
puts $out "# chain  clock    length  inverted  scan_in       scan_out"
puts $out "# then one line a flop: chain, position from scan_in, instance"
set chain 0
foreach entry $chains {
    set length [llength [lindex $entry 1]]
    puts $out [format "chain %-3d %-8s %-7d %-9d %-13s %s" $chain [lindex $entry 0] \
        $length [expr {$length % 2}] "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set position 0
    foreach name [lindex $entry 1] {
        puts $out "$chain $position $name"
        incr position
    }
    incr chain
}
close $out

set chain 0
foreach entry $chains {
    puts [format "scan_stitch: chain %d  %-8s %5d flops" $chain [lindex $entry 0] [llength [lindex $entry 1]]]
    incr chain
}
puts "scan_stitch: chain description in $chain_file"
