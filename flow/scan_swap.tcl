# ============================================================================
# scan_swap.tcl  Replace plain flops by their scan twins
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH of the same drive and threshold
# ----------------------------------------------------------------------------

# Synchronizer first stages stay plain, so that no chain can reach one
set first_stage {_sync\.first_stage}

# dbInst swapMaster refuses masters with more pins, so each flop is built
# again under its own name. SI takes the flop's own QN until the chains are
# stitched, which keeps every SI net local and adds no tie or long net.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        continue
    }
    if {[regexp $first_stage [$inst getName]]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $master"
    }

    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D]   connect $data
    [$flop findITerm SE]  connect $scan_enable
    if {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
        [$flop findITerm SI] connect $output
    } else {
        [$flop findITerm SI] connect $scan_enable
    }
    incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set kept  0
set plain 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp $first_stage [$inst getName]]} {
        incr kept
    } else {
        incr plain
    }
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer first stages kept"
if {$plain > 0} {
    error "scan_swap: $plain flops are neither swapped nor synchronizer first stages"
}
