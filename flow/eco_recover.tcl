# ============================================================================
# eco_recover.tcl  Hold by slower flavours, then flavour recovery
# ============================================================================

# Both steps only move cells between flavours of one footprint, so the
# routed wires stay valid. Clock-network cells and macros never change.

set recover_setup_floor 35.0
set recover_port_hold   10.0
set recover_guard       25.0

proc recover_slower {master} {
    if {[regexp {^(\w+_ASAP7_75t)_SL$} $master -> stem]} {
        return ${stem}_L
    }
    if {[regexp {^(\w+_ASAP7_75t)_L$} $master -> stem]} {
        return ${stem}_R
    }
    return ""
}

# Flops may go slower only on a failing hold path, where the launching flop
# is often the only cell of a scan link. Elsewhere their setup and hold
# times stay as they are.
proc recover_movable {cell {flops 0}} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^(clkbuf|clkload|delaybuf|cts)} $name] || [regexp {_root_buffer$} $name]} {
        return 0
    }
    if {!$flops && [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} $master]} {
        return 0
    }
    if {[regexp {^(ICG|TAP|FILLER|DECAP|TIE)} $master] || [recover_slower $master] eq ""} {
        return 0
    }
    return 1
}

# Worst setup slack through a cell, over its output pins
proc recover_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set recover_slew_ceiling 250.0

# Worst slew at the loads of a cell and at the loads of those loads, since
# a slower input slew passes on: a BUFx5 moved to RVT left the 108 loads of
# the BUFx10 behind it at 362 ps at sign-off
proc recover_load_slew {cell {levels 2}} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
            if {$levels > 1} {
                set worst [expr {max($worst, [recover_load_slew [get_cells -of_objects $load] [expr {$levels - 1}]])}]
            }
        }
    }
    return $worst
}

proc recover_is_port {object} {
    return [expr {[string first / [get_full_name $object]] < 0}]
}

# Movable cells driving a pin of the given paths, read before any swap.
# With loads, every cell on the nets of the paths counts too, since a slower
# flavour can load a net more: 130 such gates on one enable net took 20 ps
# off paths that held no swapped cell. So do the drivers of the side inputs
# of the path's cells.
proc recover_path_cells {paths flops {loads 0}} {
    set names [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ni {output input}} {
                continue
            }
            set cells {}
            if {![recover_is_port $pin] && [get_property $pin direction] eq "output"} {
                lappend cells [get_cells -of_objects $pin]
            }
            # An input port drives its net too: a slower load there adds to
            # the delay of the port's driving cell
            set drives [expr {[get_property $pin direction] eq "output" ||
                              ([recover_is_port $pin] && [get_property $pin direction] eq "input")}]
            if {$loads && $drives} {
                foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    lappend cells [get_cells -of_objects $load]
                }
            }
            # The timer gives an output pin the worst slew over all of its
            # cell's arcs, so a slower driver of a side input slows the
            # path's next stage: in run 19 a side input of a NAND2 took its
            # output slew from 40.7 to 44.3 ps and the endpoint 0.9 ps
            # under its slack, with no swapped cell on the path or its nets
            if {$loads && ![recover_is_port $pin] && [get_property $pin direction] eq "output"} {
                foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                    set net [get_nets -quiet -of_objects $input]
                    if {$net eq ""} {
                        continue
                    }
                    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                        lappend cells [get_cells -of_objects $driver]
                    }
                }
            }
            foreach cell $cells {
                if {$loads || [recover_movable $cell $flops]} {
                    dict set names [get_full_name $cell] 1
                }
            }
        }
    }
    return [dict keys $names]
}

proc recover_slvt_count {} {
    set count 0
    foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
        if {![regexp {^(TAP|FILLER|DECAP)} [get_property $cell ref_name]]} {
            incr count
        }
    }
    return $count
}

# The worst paths are searched afresh, since report_worst_slack read
# -1575 ps after the swaps where no path was under 28 ps
proc recover_worst {delay} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc recover_summary {title} {
    set setup [recover_worst max]
    set hold  [recover_worst min]
    puts [format "recover: %s, setup %.1f ps, hold %.1f ps, SLVT cells %d" $title $setup $hold [recover_slvt_count]]
}

# Hold endpoints under target: register paths at 0 ps, port paths at the
# port margin, with the sign-off budgets that eco.tcl has read
proc recover_hold_misses {} {
    set misses {}
    set paths [find_timing_paths -path_delay min -slack_max $::recover_port_hold \
                   -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set slack [get_property $path slack]
        set target 0.0
        if {[recover_is_port [get_property $path startpoint]] || [recover_is_port [get_property $path endpoint]]} {
            set target $::recover_port_hold
        }
        if {$slack < $target} {
            lappend misses [list $path $slack $target]
        }
    }
    return $misses
}

set slvt_before [recover_slvt_count]
recover_summary "before"

# ----------------------------------------------------------------------------
# Hold by slower flavours
# ----------------------------------------------------------------------------

# Rounds of slower flavours on failing hold paths; returns the cells kept
# slower
proc recover_hold_rounds {stage guard} {
    set swaps 0
    for {set round 1} {$round <= 4} {incr round} {
        set misses [recover_hold_misses]
        puts "recover: $stage hold round $round, [llength $misses] endpoints under target"
        if {[llength $misses] == 0} {
            break
        }

        # Cells of each failing data path, the launching flop included, one
        # flavour slower where the setup slack through them can spare it. The
        # paths are read whole first, since a swap frees them.
        set candidates [recover_path_cells [lmap miss $misses {lindex $miss 0}] 1]
        set swapped [dict create]
        foreach name $candidates {
            set cell [get_cells $name]
            if {[recover_setup_slack $cell] >= $::recover_setup_floor + $guard} {
                dict set swapped $name [get_property $cell ref_name]
            }
        }
        dict for {name master} $swapped {
            replace_cell [get_cells $name] [recover_slower $master]
        }

        # A swap that took the setup slack through its cell under the floor is
        # undone
        set undone 0
        dict for {name master} $swapped {
            set cell [get_cells $name]
            if {[recover_setup_slack $cell] < $::recover_setup_floor} {
                replace_cell $cell $master
                incr undone
            }
        }
        dict for {name master} $swapped {
            set cell [get_cells $name]
            if {[get_property $cell ref_name] ne $master && [recover_load_slew $cell] > $::recover_slew_ceiling} {
                replace_cell $cell $master
                incr undone
            }
        }
        incr swaps [expr {[dict size $swapped] - $undone}]
        puts "recover: $stage hold round $round, [dict size $swapped] cells slower, $undone undone"
        if {[dict size $swapped] == $undone} {
            break
        }
    }
    foreach miss [recover_hold_misses] {
        lassign $miss path slack target
        puts [format "recover: %s hold miss %.1f ps (target %.0f) %s to %s" $stage $slack $target \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    return $swaps
}

set hold_swaps [recover_hold_rounds first $::recover_guard]
recover_summary "after hold swaps ($hold_swaps cells)"

# ----------------------------------------------------------------------------
# Flavour recovery
# ----------------------------------------------------------------------------

# Every movable cell whose setup slack leaves the floor and the guard goes
# one flavour slower. Endpoints that then fall under the floor, or under
# their own slack where that was already lower, get the swapped cells of
# their worst path back, until none is left.
proc recover_endpoint_slacks {} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $::recover_setup_floor \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# An endpoint may lose up to 0.5 ps from recovered cells that lie beside
# its path and load its nets only at second hand. No cell of such a path
# changes.
set recover_tolerance 0.5

proc recover_worse {low_before} {
    set worse {}
    foreach path [find_timing_paths -path_delay max -slack_max $::recover_setup_floor \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set floor $::recover_setup_floor
        if {[dict exists $low_before $endpoint]} {
            set floor [dict get $low_before $endpoint]
        }
        if {[get_property $path slack] >= $floor - $::recover_tolerance} {
            continue
        }
        lappend worse $path
    }
    return $worse
}

# Two passes: the second, with a smaller guard, takes what the first left
# between the guards, and the reverts of both keep the floor
proc recover_pass {guard} {
    set low_before [recover_endpoint_slacks]
    set recovered [dict create]
    foreach cell [get_cells *] {
        if {![recover_movable $cell]} {
            continue
        }
        if {[recover_setup_slack $cell] < $::recover_setup_floor + $guard} {
            continue
        }
        dict set recovered [get_full_name $cell] [get_property $cell ref_name]
    }
    dict for {name master} $recovered {
        replace_cell [get_cells $name] [recover_slower $master]
    }
    puts "recover: guard $guard ps, [dict size $recovered] cells one flavour slower"

    # LCE_RECOVER_REVERT=0 leaves the reverts out, which the test of this
    # step uses to see the floor check fail
    set rounds 20
    if {[info exists ::env(LCE_RECOVER_REVERT)] && !$::env(LCE_RECOVER_REVERT)} {
        set rounds 0
    }
    set reverted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set worse [recover_worse $low_before]
        if {[llength $worse] == 0} {
            break
        }
        set count 0
        foreach name [recover_path_cells $worse 0 1] {
            if {[dict exists $recovered $name]} {
                replace_cell [get_cells $name] [dict get $recovered $name]
                dict unset recovered $name
                incr count
            }
        }
        incr reverted $count
        puts "recover: setup round $round, [llength $worse] endpoints under the floor, $count cells back"
        if {$count == 0} {
            foreach path [lrange $worse 0 9] {
                set endpoint [get_full_name [get_property $path endpoint]]
                set before [expr {[dict exists $low_before $endpoint] ? [format %.1f [dict get $low_before $endpoint]] : "above"}]
                puts [format "recover: %.1f ps (before %s) %s" [get_property $path slack] $before $endpoint]
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    puts [format "recover:     %-60s %8.1f" [get_full_name $pin] [get_property $point arrival]]
                }
            }
            error "recover: [llength $worse] endpoints under the floor with no swapped cell left on their paths"
        }
    }
    if {[llength [recover_worse $low_before]] > 0} {
        error "recover: setup endpoints still under the floor after $rounds rounds"
    }

    # A slower driver of a long net with ample slack can break the slew
    # limit (320 ps at SS): the scan enable of the generator's clock gates
    # read 331 ps at sign-off. Cells whose loads, or the loads behind them,
    # see more than the slew ceiling go back.
    set slew_back 0
    dict for {name master} $recovered {
        if {[recover_load_slew [get_cells $name]] > $::recover_slew_ceiling} {
            replace_cell [get_cells $name] $master
            dict unset recovered $name
            incr slew_back
        }
    }
    puts "recover: guard $guard ps, $slew_back cells back for slew above $::recover_slew_ceiling ps"

    set flavours [dict create]
    dict for {name master} $recovered {
        dict incr flavours "[lindex [split $master _] end] to [lindex [split [recover_slower $master] _] end]"
    }
    puts "recover: guard $guard ps, [dict size $recovered] cells kept slower ($reverted back): $flavours"
}

recover_pass 25.0
recover_pass 10.0

# ----------------------------------------------------------------------------
# Final state
# ----------------------------------------------------------------------------

recover_summary "after recovery"

# Reverts for setup can put a hold path back under its target: in run 21 a
# scan link read -0.1 ps at sign-off after recovery. Its cells may then go
# slower down to the setup floor itself.
set final_swaps [recover_hold_rounds final 0.0]
recover_summary "after final hold swaps ($final_swaps cells)"

set slvt_after [recover_slvt_count]
if {$slvt_after > $slvt_before} {
    error "recover: SLVT cells rose from $slvt_before to $slvt_after"
}
set misses [recover_hold_misses]
puts "recover: [llength $misses] hold endpoints under target after recovery"
