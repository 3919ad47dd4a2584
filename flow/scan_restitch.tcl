# ============================================================================
# scan_restitch.tcl  Scan chains restitched by clock leaf after the tree
# ============================================================================

# The flow sources hooks inside a procedure, so the values that the
# procedures below read are global
set block      [ord::get_db_block]
set ::restitch_dbu [$block getDbUnitsPerMicron]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Chains of the placement stitch
# ----------------------------------------------------------------------------

set chain_clock  [dict create]
set chain_flops  [dict create]
set chain_length [dict create]
set input [open $chain_file r]
while {[gets $input line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
        continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length]} {
        dict set chain_clock  $chain $clock
        dict set chain_length $chain $length
        dict set chain_flops  $chain {}
    } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
        if {$position != [llength [dict get $chain_flops $chain]]} {
            error "scan_restitch: $chain_file lists $name out of order"
        }
        dict lappend chain_flops $chain $name
    } else {
        error "scan_restitch: unreadable line in $chain_file: $line"
    }
}
close $input

dict for {chain length} $chain_length {
    if {[llength [dict get $chain_flops $chain]] != $length} {
        error "scan_restitch: chain $chain lists [llength [dict get $chain_flops $chain]] flops for $length"
    }
}

# ----------------------------------------------------------------------------
# Flops, leaves and clock arrivals
# ----------------------------------------------------------------------------

# The leaf of a flop is the net on its clock pin, the output of one tree
# buffer or one clock gate
proc restitch_flop {block name} {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        error "scan_restitch: no flop $name"
    }
    set box  [$flop getBBox]
    set leaf [[$flop findITerm CLK] getNet]
    set pin  [get_pins $name/CLK]
    return [list $name \
        [expr {0.5 * ([$box xMin] + [$box xMax]) / $::restitch_dbu}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $::restitch_dbu}] \
        [$leaf getName] \
        [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]
}

proc restitch_centroids {flops} {
    set sums [dict create]
    foreach flop $flops {
        lassign $flop name x y leaf
        if {![dict exists $sums $leaf]} {
            dict set sums $leaf {0 0 0}
        }
        lassign [dict get $sums $leaf] sum_x sum_y count
        dict set sums $leaf [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
    set centroids {}
    dict for {leaf sum} $sums {
        lassign $sum sum_x sum_y count
        lappend centroids [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $centroids
}

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------

# The clk chains keep their lengths and their strips from left to right,
# but each takes whole leaves in order of the leaf centroid, so that a leaf
# is split only where one strip ends. The cfg_clk chain keeps its flops.
set members [dict create]
set clk_chains {}
set clk_flops  {}
foreach chain [lsort -integer [dict keys $chain_clock]] {
    set flops [lmap name [dict get $chain_flops $chain] {restitch_flop $block $name}]
    if {[dict get $chain_clock $chain] eq "clk"} {
        lappend clk_chains $chain
        lappend clk_flops {*}$flops
    } else {
        dict set members $chain $flops
    }
}

set ::restitch_leaf_x [dict create]
foreach centroid [restitch_centroids $clk_flops] {
    dict set ::restitch_leaf_x [lindex $centroid 0] [lindex $centroid 1]
}
set ordered [lsort -command {apply {{a b} {
    set by_leaf [expr {[dict get $::restitch_leaf_x [lindex $a 3]] - [dict get $::restitch_leaf_x [lindex $b 3]]}]
    if {$by_leaf != 0} {
        return [expr {$by_leaf < 0 ? -1 : 1}]
    }
    set by_x [expr {[lindex $a 1] - [lindex $b 1]}]
    return [expr {$by_x < 0 ? -1 : ($by_x > 0 ? 1 : 0)}]
}}} $clk_flops]

set first 0
foreach chain $clk_chains {
    set length [dict get $chain_length $chain]
    dict set members $chain [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
}

# ----------------------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------------------

# Leaves go up the left half of the chain's area and down the right half,
# so both ends stay at the bottom edge beside the scan pins. Inside a leaf
# the flops follow the nearest unvisited neighbour.
proc restitch_order {flops start_x start_y} {
    set centroids [lsort -real -index 1 [restitch_centroids $flops]]
    set split [expr {[llength $centroids] / 2}]
    set left  [lsort -real -index 2 [lrange $centroids 0 [expr {$split - 1}]]]
    set right [lsort -real -decreasing -index 2 [lrange $centroids $split end]]

    set by_leaf [dict create]
    foreach flop $flops {
        dict lappend by_leaf [lindex $flop 3] $flop
    }

    set order {}
    set x $start_x
    set y $start_y
    foreach centroid [concat $left $right] {
        set pending [dict get $by_leaf [lindex $centroid 0]]
        while {[llength $pending] > 0} {
            set best     0
            set shortest inf
            set index    0
            foreach flop $pending {
                set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                if {$distance < $shortest} {
                    set shortest $distance
                    set best     $index
                }
                incr index
            }
            set flop [lindex $pending $best]
            set pending [lreplace $pending $best $best]
            lappend order $flop
            lassign $flop name x y
        }
    }
    return $order
}

# Skew that a link across leaves adds to its hold check: the capturing
# flop's late arrival beyond the launching flop's early one
proc restitch_skew {order} {
    set links  0
    set adverse 0.0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set launch  [lindex $order [expr {$index - 1}]]
        set capture [lindex $order $index]
        if {[lindex $launch 3] eq [lindex $capture 3]} {
            continue
        }
        incr links
        set adverse [expr {$adverse + max(0.0, [lindex $capture 5] - [lindex $launch 4])}]
    }
    return [list $links $adverse]
}

proc restitch_pin_location {block port} {
    set box [[$block findBTerm $port] getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::restitch_dbu}] \
                 [expr {0.5 * ([$box yMin] + [$box yMax]) / $::restitch_dbu}]]
}

# Each chain runs the way round that gives its links across leaves the
# least adverse skew
set orders [dict create]
foreach chain [lsort -integer [dict keys $members]] {
    set flops [dict get $members $chain]
    set forward [restitch_order $flops {*}[restitch_pin_location $block "scan_in\[$chain\]"]]
    set reverse [lreverse [restitch_order $flops {*}[restitch_pin_location $block "scan_out\[$chain\]"]]]
    lassign [restitch_skew $forward] forward_links forward_skew
    lassign [restitch_skew $reverse] reverse_links reverse_skew
    if {$reverse_skew < $forward_skew} {
        dict set orders $chain $reverse
        set links $reverse_links
        set skew  $reverse_skew
    } else {
        dict set orders $chain $forward
        set links $forward_links
        set skew  $forward_skew
    }
    lassign [restitch_skew [lmap name [dict get $chain_flops $chain] {restitch_flop $block $name}]] old_links old_skew
    puts [format "scan_restitch: chain %d  %5d flops  links across leaves %4d (was %4d)  adverse skew %7.0f ps (was %7.0f)" \
        $chain [llength $flops] $links $old_links $skew $old_skew]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

dict for {chain order} $orders {
    set head [$block findInst "scan_in_${chain}_port_buffer"]
    set tail [$block findInst "scan_out_${chain}_port_buffer"]
    if {$head eq "NULL" || $tail eq "NULL"} {
        error "scan_restitch: no port buffer on scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [[$head findITerm Y] getNet]

    foreach flop $order {
        set cell   [$block findInst [lindex $flop 0]]
        set serial [$cell findITerm SI]
        set old    [$serial getNet]
        if {$old ne $previous} {
            $serial disconnect
            $serial connect $previous
        }
        set previous [[$cell findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "scan_restitch: [lindex $flop 0] has no QN net"
        }
    }

    set tail_input [$tail findITerm A]
    set old [$tail_input getNet]
    if {$old ne $previous} {
        $tail_input disconnect
        $tail_input connect $previous
    }
}

# Buffers that fed only the old links are removed through the resizer,
# which keeps its own view of the netlist. Removed with odb directly, they
# left the resizer a stale pin, and repair_design stopped with signal 11.
proc restitch_orphans {block} {
    set orphans {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            lappend orphans [$inst getName]
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            continue
        }
        if {[llength [$net getITerms]] == 1} {
            lappend orphans [$inst getName]
        }
    }
    return $orphans
}

set removed 0
for {set round 0} {$round < 16} {incr round} {
    set orphans [restitch_orphans $block]
    if {[llength $orphans] == 0} {
        break
    }
    estimate_parasitics -placement
    remove_buffers {*}$orphans
    incr removed [llength $orphans]
}
if {[llength [restitch_orphans $block]] > 0} {
    error "scan_restitch: buffers without loads remain after $round rounds"
}
puts "scan_restitch: $removed buffers of the old links removed"

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------

set output [open $chain_file w]
puts $output "# chain  clock    length  inverted  scan_in       scan_out"
puts $output "# then one line a flop: chain, position from scan_in, instance"
puts $output "# restitched by clock leaf after the clock tree"
foreach chain [lsort -integer [dict keys $orders]] {
    set order [dict get $orders $chain]
    set length [llength $order]
    puts $output [format "chain %-3d %-8s %-7d %-9d %-13s %s" $chain [dict get $chain_clock $chain] \
        $length [expr {$length % 2}] "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set position 0
    foreach flop $order {
        puts $output "$chain $position [lindex $flop 0]"
        incr position
    }
}
close $output
puts "scan_restitch: chain description in $chain_file"
