# ============================================================================
# parent_timing.tcl  Port timing of the trial parent from the block models
# ============================================================================
#
# One mode and corner a session, run by scripts/parent_checks.sh, which
# passes the files in LCE_PARENT_* variables. Setup is read at the slow
# corner and hold at the fast one.

proc fail {text} {
    puts "parent_timing: FAIL $text"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
    return $path
}

foreach name {LCE_ROOT PLATFORM_DIR LCE_PARENT_DB LCE_PARENT_SPEF LCE_PARENT_MODE LCE_PARENT_CORNER
              LCE_PARENT_EARLY LCE_PARENT_LATE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode   $::env(LCE_PARENT_MODE)
set corner $::env(LCE_PARENT_CORNER)

switch $corner {
    slow    { set process SS; set side max; set check setup }
    fast    { set process FF; set side min; set check hold }
    default { fail "unknown corner $corner" }
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------------

suppress_message STA 1212

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family [list \
            AO_${vt}_${process}_nldm_211120.lib.gz \
            INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            OA_${vt}_${process}_nldm_211120.lib.gz \
            SEQ_${vt}_${process}_nldm_220123.lib \
            SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
        read_liberty [need_file $lib_dir/asap7sc7p5t_$family]
    }
}
read_liberty -min [need_file $::env(LCE_PARENT_EARLY)]
read_liberty -max [need_file $::env(LCE_PARENT_LATE)]

read_db [need_file $::env(LCE_PARENT_DB)]
set block [ord::get_db_block]
if {[$block findInst u_lce] eq "NULL"} {
    fail "no instance u_lce in $::env(LCE_PARENT_DB)"
}

# The SDC takes its port reference register from the extracted clock
# arrivals, so the parasitics come first
read_spef [need_file $::env(LCE_PARENT_SPEF)]
set ::clock_tree_built 1
read_sdc [need_file $::env(LCE_ROOT)/flow/parent/lce_parent_$mode.sdc]

# ----------------------------------------------------------------------------
# Worst slack by interface
# ----------------------------------------------------------------------------

# Inputs of the block are endpoints of their paths, and its outputs lie on
# paths from its clock pin to a parent flop
set groups {
    in   inputs  {in_tdata[*] in_tvalid in_tuser in_tlast}
    in   outputs {in_tready}
    x2   inputs  {x2_tdata[*] x2_tvalid x2_tlast}
    x2   outputs {x2_tready}
    out  inputs  {out_tready}
    out  outputs {out_tdata[*] out_tvalid out_tlast}
    cfg  inputs  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    cfg  outputs {cfg_ack cfg_rdata[*]}
    scan inputs  {scan_in[*] scan_en test_mode}
    scan outputs {scan_out[*]}
}

foreach {interface direction patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet u_lce/$pattern]
        if {![llength $found]} {
            fail "no block pin matches u_lce/$pattern"
        }
        lappend pins {*}$found
    }

    set worst     ""
    set timed     0
    set untimed   {}
    set worst_pin ""
    foreach pin $pins {
        if {$direction eq "inputs"} {
            set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
        }
        if {![llength $ends]} {
            lappend untimed [get_full_name $pin]
            continue
        }
        incr timed
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst     $slack
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {[llength $untimed] && [llength $untimed] <= 8} {
        puts "parent_timing: untimed $mode $corner $interface $direction [join $untimed]"
    }
    if {$worst eq ""} {
        puts [format "parent_timing: slack %s %s %s %s %s none %d %d -" \
            $mode $corner $check $interface $direction $timed [llength $pins]]
    } else {
        puts [format "parent_timing: slack %s %s %s %s %s %.1f %d %d %s" \
            $mode $corner $check $interface $direction $worst $timed [llength $pins] $worst_pin]
    }
}

# Paths of the parent alone, for reference
set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
set worst ""
foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$worst eq ""} {
    fail "no constrained path at all"
}
puts [format "parent_timing: slack %s %s %s all any %.1f - - -" $mode $corner $check $worst]

# ----------------------------------------------------------------------------
# Clock arrival at the block and at the parent flops
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin, in ps. The block's clock-tree arcs are
# compared with it at the slew of its own clock pin.
proc arrival {pin_name} {
    set pin  [sta::get_port_pin_error pin $pin_name]
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set time [$path arrival]
            if {$best eq "" || $time > $best} {
                set best $time
            }
        }
        $paths finish
    }
    if {$best eq ""} {
        fail "no clock arrival at $pin_name"
    }
    return [sta::time_sta_ui $best]
}

foreach clock {clk cfg_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] ne "u_lce"} {
            lappend times [arrival [get_full_name $pin]]
        }
    }
    if {![llength $times]} {
        fail "no parent flop on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set slew [get_property [get_pins u_lce/$clock] slew_max_rise]
    puts [format "parent_timing: clock %s %s %s pin %.1f slew %.1f flops %d %.1f %.1f %.1f" \
        $mode $corner $clock [arrival u_lce/$clock] $slew [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

puts "parent_timing: done $mode $corner"
