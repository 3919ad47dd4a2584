# ============================================================================
# pdn_bridge.tcl  Parent M9 straps joined across the block
# ============================================================================

# pdngen stops every core strap short of a block instance, whatever the
# block obstructs. The block's abstract leaves an open M9 column over each
# of its supply straps, so every parent M9 strap that meets the block from
# both sides is joined across it here, on the block's pin of its own net.
set block [ord::get_db_block]
set lce   [$block findInst u_lce]
set m9    [[[ord::get_db] getTech] findLayer M9]

if {[$lce getOrient] ne "R0"} {
    error "pdn_bridge: u_lce is placed [$lce getOrient], R0 expected"
}
set outline [$lce getBBox]
lassign [$lce getLocation] origin_x origin_y

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Block pin columns on M9, in parent coordinates
    set columns {}
    foreach mpin [[[$lce findITerm $net_name] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq $m9} {
                lappend columns [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape xMax] + $origin_x}]]
            }
        }
    }
    if {![llength $columns]} {
        error "pdn_bridge: u_lce has no $net_name pin on M9"
    }

    # Ends of the parent straps below and above the block, by column
    set below [dict create]
    set above [dict create]
    set swire [lindex [$net getSWires] 0]
    foreach swire_each [$net getSWires] {
        foreach shape [$swire_each getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m9} {
                continue
            }
            set key [list [$shape xMin] [$shape xMax]]
            if {[$shape yMax] <= [$outline yMin] && [$shape yMin] < [$outline yMin]} {
                dict set below $key [$shape yMax]
            } elseif {[$shape yMin] >= [$outline yMax]} {
                dict set above $key [$shape yMin]
            }
        }
    }

    set joined 0
    foreach column $columns {
        if {![dict exists $below $column] || ![dict exists $above $column]} {
            error "pdn_bridge: no parent $net_name strap on both sides of the block pin at x = $column"
        }
        lassign $column x1 x2
        odb::dbSBox_create $swire $m9 $x1 [dict get $below $column] $x2 [dict get $above $column] STRIPE
        incr joined
    }
    puts "pdn_bridge: $joined $net_name straps joined across u_lce"
}
