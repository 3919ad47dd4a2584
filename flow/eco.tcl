# ============================================================================
# eco.tcl  Timing ECO on the routed and filled database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
set_thread_count $::env(NUM_CORES)

set block   [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Constraints and extracted parasitics
# ----------------------------------------------------------------------------

# Both corners get the extraction of flow/eco_start.tcl. Read once, a SPEF
# annotates only one corner, and the fast corner's hold reads wrong.
# The ECO judges the ports by the sign-off budgets: the port-path hold
# margin of the flow's SDC is the flow's repair target, not the ECO's.
#
# The SPEF is read before the SDC, because the port budgets count from the
# register at the mean clock arrival, which the SDC picks when it is read.
# Read the other way round, the ECO of run 18 took a register whose
# extracted arrival was 14 ps earlier than that of sign-off's register, and
# read the worst input path at +35.7 ps where sign-off read +21.7 ps
# (runs/10_recovery.rst, section 5).
read_spef -corner slow $eco_dir/7_0_start.spef
read_spef -corner fast $eco_dir/7_0_start.spef
set ::clock_tree_built 1
set ::lce_port_hold_margin 0
set ::lce_sram_hold_margin 0
set ::lce_scan_in_hold_extra 0
read_sdc $::env(LCE_SDC)
set_propagated_clock [all_clocks]

proc eco_report {title} {
    puts "eco: $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

eco_report "before"

# ----------------------------------------------------------------------------
# Swaps only
# ----------------------------------------------------------------------------

# Without LCE_ECO_ROUTE the ECO changes only threshold-voltage flavours, which
# keep every footprint and pin, so the routed wires stay as they are. On this
# block a routed ECO took about 35 minutes a routing attempt and stopped at
# pins without access points (DRT-1231).
proc eco_swap_only {block} {
    # Each round moves every cell that drives a pin of a path under the
    # setup margin one flavour faster (RVT to LVT, LVT to SLVT). The
    # resizer's own vt_swap sequence stopped with a segmentation fault here.
    set margin $::env(LCE_ECO_SETUP_MARGIN)
    for {set round 1} {$round <= 4} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $margin \
                       -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            break
        }
        set swapped [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $swapped $name]} {
                    continue
                }
                if {![regexp {^(\w+_ASAP7_75t)_(R|L)$} [get_property $cell ref_name] -> stem flavour]} {
                    continue
                }
                set faster [dict get {R L L SL} $flavour]
                if {[get_lib_cells -quiet */${stem}_$faster] eq ""} {
                    continue
                }
                replace_cell $cell ${stem}_$faster
                dict set swapped $name 1
            }
        }
        puts "eco: round $round, [llength $paths] endpoints under [format %.0f $margin] ps, [dict size $swapped] cells swapped"
    }

    # An input's port buffer on a hold path with less than the margin goes
    # to its RVT flavour, the slowest one
    set margin $::env(LCE_ECO_HOLD_MARGIN)
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [get_clocks -quiet [$bterm getName]] ne ""} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF\w+_ASAP7_75t)_(L|SL)$} $master -> stem]} {
                continue
            }
            set slack [get_property [get_pins [$inst getName]/Y] slack_min]
            if {$slack < $margin} {
                puts "eco: [$inst getName] $master to ${stem}_R, hold slack [format %.1f $slack] ps"
                replace_cell [get_cells [$inst getName]] ${stem}_R
            }
        }
    }
}

if {!$::env(LCE_ECO_ROUTE)} {
    eco_swap_only $block
    eco_report "after the swaps"
    source $::env(LCE_ROOT)/flow/eco_recover.tcl
    eco_report "after"
    write_db $eco_dir/6_1_fill.odb
    write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
    puts "eco: written $eco_dir/6_1_fill.odb"
} else {

# ----------------------------------------------------------------------------
# Starting state
# ----------------------------------------------------------------------------

set eco_clock [clock seconds]
proc eco_elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::eco_clock) / 60.0}]]
}

# Flavour swaps come first, since they keep every footprint and wire. The
# repair below then adds and resizes only what the swaps leave, and fewer
# nets go back to the router: with 251 resized cells its third pass stopped
# at pins without access point (DRT-1231).
eco_swap_only $block
eco_report "after the swaps"

# The routing layers of the flow's global route, clock nets on M5 and M6
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# A port whose net reaches a cell other than a buffer gets a buffer of its
# own beside its pin. Ports driven by a tie cell never switch and keep none.
proc eco_port_buffer {block bterm} {
    set net    [$bterm getNet]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    regsub -all {[\[\]]} [$bterm getName] {_} stem
    set stem   [string trimright $stem _]
    set buffer [odb::dbInst_create $block $master "${stem}_eco_port_buffer"]
    set inner  [odb::dbNet_create $block "${stem}_eco_port_net"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set core [$block getCoreArea]
    set pin  [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [$buffer getName] on [$bterm getName]"
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set tied       0
    set unbuffered 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^TIE} $master]} {
            set tied 1
        } elseif {![regexp {^(BUF|HB)} $master]} {
            set unbuffered 1
        }
    }
    if {$unbuffered && !$tied} {
        eco_port_buffer $block $bterm
    }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A clock buffer whose sinks see more than 65 ps at the slow corner, about
# 55 ps at the typical corner where the 60 ps limit applies, is swapped to
# the strongest clock buffer. The net keeps its wires.
set clock_drivers [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 65.0} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    if {[string match BUF* [get_property $cell ref_name]]} {
        dict set clock_drivers [get_full_name $cell] $cell
    }
}
dict for {name cell} $clock_drivers {
    if {[get_property $cell ref_name] ne "BUFx24_ASAP7_75t_SL"} {
        puts "eco: clock buffer $name [get_property $cell ref_name] to BUFx24_ASAP7_75t_SL"
        replace_cell $cell BUFx24_ASAP7_75t_SL
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)

# Slew and load first, then setup at the slow corner and hold at the fast
# one. The margins cover the difference between the wires of new nets, which
# the timer estimates, and their extracted values.
repair_design -slew_margin 3 -cap_margin 3
repair_timing -setup -setup_margin $::env(LCE_ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(LCE_ECO_HOLD_MARGIN) \
    -allow_setup_violations -max_buffer_percent 5

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------

# Every cell that the repair left as it was is locked, so that only new and
# resized cells move, and its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# New and resized cells keep two sites from their neighbours. Abutting an
# old cell, a new one took the access points of its pins, and the router
# then met M1 spacing and pins without access point.
set added {}
set padded {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
        lappend padded $name
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend padded $name
    }
}
if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 2 -right 2
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $added] new cells, [llength $padded] padded, [llength $locked] locked during legalization"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when a cell on it is new, resized or moved, so that
# detailed routing makes them again.
set changed_insts 0
set changed_nets  [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
# A new or moved cell can take the access points of its neighbours' pins,
# and the router then stops at them (DRT-1231). The nets of every cell
# within half a micron of a new or moved one in its row lose their wires
# too.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
set reach      [expr {[$block getDbUnitsPerMicron] / 2}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
        continue
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry left right other
        if {$other eq $inst || $right < [$box xMin] - $reach || $left > [$box xMax] + $reach} {
            continue
        }
        incr neighbours
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}
puts "eco: $neighbours cells lie within 0.5 um of a new or moved cell"

set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed_nets] nets rerouted for $changed_insts new, resized or moved cells; $removed cells removed"

# Confined to the changed nets, the detailed route of this block met about
# 600 M1 and M2 spacing markers in the wires it read back, which its repair
# passes left, and then stopped in its third pass at the same scan-input pin
# without access point (DRT-1231) on every attempt. With LCE_ECO_REROUTE at
# all, every signal wire is cleared as well and routed again from the
# incremental global route, as the flow's own detailed route does.
if {$::env(LCE_ECO_REROUTE) eq "all"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "eco: wires of all $cleared routed signal nets cleared"
} elseif {$::env(LCE_ECO_REROUTE) ne "changed"} {
    error "eco: LCE_ECO_REROUTE is $::env(LCE_ECO_REROUTE), not changed or all"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco: global route done at [eco_elapsed]"

# The router can stop at a pin that has lost its access point (DRT-1231),
# on a net that the repair did not touch. That net's wires are cleared, and
# routing starts again. The pin is read from this step's own log, since the
# error carries only its number.
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
set log        $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set blocked    {}
while {[catch {detailed_route {*}$route_args} message]} {
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point[^\n]*\n?$} [string trimright $text] -> pin] &&
        ![regexp {.*DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error "eco: detailed routing stopped: $message"
    }
    if {$pin in $blocked || [llength $blocked] >= 5} {
        error "eco: detailed routing stopped again at $pin"
    }
    lappend blocked $pin
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for the blocked pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of [$net getName] cleared for the blocked pin $pin at [eco_elapsed]"
}
puts "eco: detailed route done at [eco_elapsed], [llength $blocked] restarts"

# Antennas as in the flow's routing step
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

if {![design_is_routed]} {
    error "eco: the database has unrouted nets"
}

# The router writes every violation it leaves to its report
set file [open $::env(REPORTS_DIR)/7_eco_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$left > 0} {
    error "eco: detailed routing left $left violations"
}

# ----------------------------------------------------------------------------
# Fill and output
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
puts "eco: written $eco_dir/6_1_fill.odb"
}
