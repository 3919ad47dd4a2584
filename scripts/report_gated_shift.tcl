# ============================================================================
# report_gated_shift.tcl  Shift paths into registers behind clock gates
# ============================================================================

proc fail {text} {
    puts "report_gated_shift: FAIL $text"
    exit 1
}

foreach name {LCE_DB LCE_SPEF LCE_SDC LCE_CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(LCE_CORNER)
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family [list \
            AO_${vt}_${corner}_nldm_211120.lib.gz \
            INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz \
            SEQ_${vt}_${corner}_nldm_220123.lib \
            SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        set path $lib_dir/asap7sc7p5t_$family
        if {![file exists $path]} {
            fail "$path does not exist"
        }
        read_liberty $path
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach name {LCE_DB LCE_SDC LCE_SPEF} {
    if {$name eq "LCE_SPEF" && $::env($name) eq "none"} {
        continue
    }
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}
read_db $::env(LCE_DB)
set ::clock_tree_built 1
set_cmd_units -time ps
read_sdc $::env(LCE_SDC)
# A placed database is read without parasitics (LCE_SPEF=none)
if {$::env(LCE_SPEF) ne "none"} {
    read_spef $::env(LCE_SPEF)
}

# ----------------------------------------------------------------------------
# Registers behind each gate
# ----------------------------------------------------------------------------

# The scan flops that each gate clocks, through the tree's buffers
proc gated_flops {gate} {
    set flops {}
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[string match "SDF*" $master]} {
                    lappend flops $cell
                } elseif {[string match "BUF*" $master] || [string match "INV*" $master]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
        }
        set nets $next
    }
    return $flops
}

set gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
    fail "no clock gate found"
}
set check [expr {$corner eq "SS" ? "max" : "min"}]
set gated 0
set flop_count 0
set untimed 0
set shown 0
foreach gate $gates {
    set flops [gated_flops $gate]
    if {[llength $flops] == 0} {
        continue
    }
    incr gated
    incr flop_count [llength $flops]
    set endpoint [get_pins -of_objects [lindex $flops 0] -filter "name == SI"]
    if {[llength [find_timing_paths -to $endpoint -path_delay $check]] == 0} {
        incr untimed
        if {$untimed <= 5} {
            puts "untimed [get_full_name $endpoint] behind [get_full_name $gate]"
        }
    } elseif {$shown == 0} {
        report_checks -to $endpoint -path_delay $check -format full_clock_expanded \
            -fields {slew cap} -digits 1
        incr shown
    }
}
puts [format "%-28s %d" gates_with_scan_flops $gated]
puts [format "%-28s %d" scan_flops_behind_gates $flop_count]
puts [format "%-28s %d" gates_first_si_untimed $untimed]
