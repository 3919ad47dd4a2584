# ============================================================================
# floorplan.tcl  Block placement and parent pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

set lce [$block findInst u_lce]
if {$lce eq "NULL"} {
    error "parent floorplan: no instance u_lce"
}
place_macro -macro_name u_lce -location [list $::env(LCE_BLOCK_X) $::env(LCE_BLOCK_Y)] -orientation R0
$lce setPlacementStatus FIRM

# place_macro snaps the block to the tracks, which must leave it where
# the supply straps and rows expect it
lassign [$lce getLocation] x y
if {abs([microns $x] - $::env(LCE_BLOCK_X)) > 1e-6 || abs([microns $y] - $::env(LCE_BLOCK_Y)) > 1e-6} {
    error [format "parent floorplan: u_lce landed at %.3f %.3f" [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Ports wired straight to the block
# ----------------------------------------------------------------------------

# Each goes on the die edge facing its block pin, at the same x, so its
# wire is one straight run on the pin's layer. The clocks come in the same
# way, below and above their block pins.
set bottom_ports {}
set top_ports    {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set block_pin NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $lce} {
            set block_pin $iterm
        }
    }
    if {$block_pin eq "NULL"} {
        continue
    }

    set box    [$block_pin getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set width  [$box dx]
    set depth  [$box dy]
    if {[$box yMin] == [[$lce getBBox] yMin]} {
        set edge_y [$die yMin]
        lappend bottom_ports [$bterm getName]
    } elseif {[$box yMax] == [[$lce getBBox] yMax]} {
        set edge_y [$die yMax]
        lappend top_ports [$bterm getName]
    } else {
        error "parent floorplan: [$bterm getName] faces no south or north edge"
    }
    place_pin -pin_name [$bterm getName] -layer M5 -force_to_die_boundary \
        -location [list [microns $center] [microns $edge_y]] \
        -pin_size [list [microns $width] [microns $depth]]
}
puts "parent floorplan: [llength $bottom_ports] ports on the south edge, [llength $top_ports] on the north edge"

# ----------------------------------------------------------------------------
# Harness ports
# ----------------------------------------------------------------------------

# Next to the block pin groups that their stage registers drive
proc pin_span {inst pattern} {
    set low  {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        lappend low  [$box xMin] [$box yMin]
        lappend high [$box xMax] [$box yMax]
    }
    if {![llength $low]} {
        error "parent floorplan: no u_lce pin matches $pattern"
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

set m4_pitch [microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set m5_pitch [microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]

set in_y [microns [expr {[lindex [$lce getLocation] 1] + [[$lce getBBox] getDY] / 3}]]
place_pin -pin_name in_load  -layer M4 -force_to_die_boundary \
    -location [list 0 $in_y] -pin_size {0.084 0.024}
place_pin -pin_name in_ready -layer M4 -force_to_die_boundary \
    -location [list 0 [expr {$in_y + 8 * $m4_pitch}]] -pin_size {0.084 0.024}

lassign [pin_span $lce cfg_*] cfg_low cfg_high
set cfg_x [microns [expr {$cfg_high + 2 * $dbu}]]
place_pin -pin_name cfg_load -layer M5 -force_to_die_boundary \
    -location [list $cfg_x [microns [$die yMax]]] -pin_size {0.024 0.084}
place_pin -pin_name cfg_done -layer M5 -force_to_die_boundary \
    -location [list [expr {$cfg_x + 8 * $m5_pitch}] [microns [$die yMax]]] -pin_size {0.024 0.084}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "parent floorplan: port [$bterm getName] has no place"
    }
}
