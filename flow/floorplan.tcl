# ============================================================================
# floorplan.tcl  Core outline, SRAM placement and keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is frozen. The derivation from utilization and aspect is
# printed beside it, and a fixed figure off the site or row grid stops the
# flow.
set derived_area   [expr {($cell_area + $macro_area) / $::env(LCE_UTILIZATION)}]
set derived_height [snap [expr {sqrt($derived_area / $::env(LCE_ASPECT))}] $row_height]
set derived_width  [snap [expr {$derived_area / $derived_height}] $site_width]

set core_width  $::env(LCE_CORE_WIDTH)
set core_height $::env(LCE_CORE_HEIGHT)
foreach {figure value pitch} [list width $core_width $site_width height $core_height $row_height] {
    if {abs($value / $pitch - round($value / $pitch)) > 1e-6} {
        error "floorplan: core $figure $value um is off the $pitch um grid"
    }
}
set margin      $::env(CORE_MARGIN)

puts [format "floorplan: frozen core %.3f x %.3f um; the netlist alone would give %.3f x %.3f um" \
    $core_width $core_height $derived_width $derived_height]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------

proc find_macro {master_name instance} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[regexp "(^|\[./\])${instance}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name named $instance/u_macro"
    }
    return [lindex $found 0]
}

# place_macro puts the pins on M4 tracks, which can push a flush macro past
# the core edge by part of a pitch. Such a macro is moved back by whole
# pitches, so its pins stay on track.
proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    set core  [[ord::get_db_block] getCoreArea]
    set box   [$inst getBBox]
    set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
    set over  [expr {max([$box yMax] - [$core yMax], [$core yMin] - [$box yMin], 0)}]
    if {$over > 0} {
        set step [expr {ceil($over / double($pitch)) * $pitch}]
        if {[$box yMax] > [$core yMax]} {
            set step [expr {-$step}]
        }
        set y [expr {$y + [microns $step]}]
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
}

set frame_store [find_macro fakeram_256x64 u_frame_store]
set spectrum0   [find_macro fakeram_256x128 u_spectrum0]
set spectrum1   [find_macro fakeram_256x128 u_spectrum1]
set bank0       [find_macro fakeregfile_128x64 u_bank0]
set bank1       [find_macro fakeregfile_128x64 u_bank1]
set bank2       [find_macro fakeregfile_128x64 u_bank2]
set bank3       [find_macro fakeregfile_128x64 u_bank3]

set spectrum_width  [microns [[$spectrum0 getMaster] getWidth]]
set spectrum_height [microns [[$spectrum0 getMaster] getHeight]]
set bank_width      [microns [[$bank0 getMaster] getWidth]]
set bank_height     [microns [[$bank0 getMaster] getHeight]]

# Frame store in the south-west corner
place_sram $frame_store $core_lx $core_ly MY

# Spectrum banks on the north edge, inset from the west and east edges
set spectrum_y  [expr {$core_uy - $spectrum_height}]
set spectrum0_x [snap [expr {$core_lx + $::env(LCE_SPECTRUM_EDGE)}] $site_width]
set spectrum1_x [snap [expr {$core_ux - $::env(LCE_SPECTRUM_EDGE) - $spectrum_width}] $site_width]
place_sram $spectrum0 $spectrum0_x $spectrum_y MY
place_sram $spectrum1 $spectrum1_x $spectrum_y R0

# Bank stacks either side of the network band. The lower bank of each
# stack is mirrored, so all four read-data groups meet at the core's middle.
# It sits one M4 pitch below the upper bank, because track snapping may
# move either by half a pitch.
set middle_x    [expr {($core_lx + $core_ux) / 2.0}]
set middle_y    [snap [expr {($core_ly + $core_uy) / 2.0}] $row_height]
set west_bank_x [snap [expr {$middle_x - $::env(LCE_NETWORK_BAND) / 2.0 - $bank_width}] $site_width]
set east_bank_x [snap [expr {$middle_x + $::env(LCE_NETWORK_BAND) / 2.0}] $site_width]
place_sram $bank0 $west_bank_x $middle_y MY
place_sram $bank2 $east_bank_x $middle_y R0

set m4_pitch     [microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set lower_bank_y [expr {[microns [[$bank0 getBBox] yMin]] - $bank_height - $m4_pitch}]
place_sram $bank1 $west_bank_x $lower_bank_y R180
place_sram $bank3 $east_bank_x $lower_bank_y MX

# ----------------------------------------------------------------------------
# Buffer room at the pin faces
# ----------------------------------------------------------------------------

# Every SRAM input needs about 50 ps of hold, about five buffers. A soft
# blockage keeps global placement out of a strip in front of the pins,
# deep enough to hold those buffers at half density, and leaves it free
# for the buffers that repair places later.
set buffers_per_input 5
set buffer_fill       0.5
set buffer_master     [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area       [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]

foreach sram [list $frame_store $spectrum0 $spectrum1 $bank0 $bank1 $bank2 $bank3] {
    set inputs 0
    foreach iterm [$sram getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
            incr inputs
        }
    }

    set box    [$sram getBBox]
    set height [microns [$box getDY]]
    set depth  [expr {$inputs * $buffers_per_input * $buffer_area / ($height * $buffer_fill)}]
    set depth  [expr {[snap $depth $site_width] + $::env(MACRO_ROWS_HALO_X)}]

    if {[$sram getOrient] in {MY R180}} {
        set x1 [$box xMax]
        set x2 [expr {$x1 + round($depth * $dbu)}]
    } else {
        set x2 [$box xMin]
        set x1 [expr {$x2 - round($depth * $dbu)}]
    }
    set room [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $room setSoft

    puts [format "floorplan: %-28s %-6s at %7.2f %7.2f, %3d inputs, buffer room %.2f um" \
        [$sram getName] [$sram getOrient] [microns [$box xMin]] [microns [$box yMin]] $inputs $depth]
}
