# ============================================================================
# check_views.tcl  Port timing of the flat block or its model
# ============================================================================
#
# Run by scripts/check_views.py once for each step (flat or parent) and
# corner, which it passes in LCE_* variables.

proc fail {text} {
    puts "check_views: FAIL $::env(LCE_STEP) $::env(LCE_MODE) $::env(LCE_CORNER) $text"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
    return $path
}

foreach name {LCE_STEP LCE_MODE LCE_CORNER LCE_GROUPS PLATFORM_DIR LCE_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_views: FAIL $name is not set"
        exit 1
    }
}
set step   $::env(LCE_STEP)
set mode   $::env(LCE_MODE)
set corner $::env(LCE_CORNER)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

switch $corner {
    slow    { set process SS }
    fast    { set process FF }
    default { fail "unknown corner" }
}

# Timing groups on output pins in the kit's Liberty. OpenROAD and OpenSTA
# name the command differently.
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}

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
if {$step eq "flat"} {
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
        read_liberty [need_file $lib_dir/$macro.lib]
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$step eq "flat"} {
    read_db [need_file $::env(LCE_DB)]
    set ::clock_tree_built 1
    read_sdc [need_file $::env(LCE_ROOT)/constraints/lce_$mode.sdc]
    read_spef [need_file $::env(LCE_SPEF)]
    write_sdc -no_timestamp $::env(LCE_SDC_OUT)

} elseif {$step eq "parent"} {
    # Early delays and hold checks from the one model, late delays and
    # setup checks from the other
    read_liberty -min [need_file $::env(LCE_MODEL_EARLY)]
    read_liberty -max [need_file $::env(LCE_MODEL_LATE)]
    read_verilog [need_file $::env(LCE_PARENT_V)]
    link_design lce_parent

    # Port buffer into no load, before derating
    set edge [get_timing_edges -from [get_pins drive_unloaded/A] -to [get_pins drive_unloaded/Y]]
    if {[llength $edge] != 1} {
        fail "no arc through drive_unloaded"
    }
    foreach transition {rise fall} {
        set ::unloaded_delay($transition) [get_property $edge delay_max_$transition]
        puts [format "check_views: unloaded %s %.3f" $transition $::unloaded_delay($transition)]
    }
    read_sdc [need_file $::env(LCE_PARENT_SDC)]
} else {
    fail "unknown step"
}

# ----------------------------------------------------------------------------
# Reference latency
# ----------------------------------------------------------------------------

# The registers are read from the written constraints because
# at_mean_arrival picks them before the SPEF is read, and would pick others
# now
if {$step eq "flat"} {
    set file [open $::env(LCE_SDC_OUT)]
    set text [read $file]
    close $file
    set pairs [regexp -all -inline -line \
        {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text]
    if {[llength $pairs] == 0} {
        fail "no port budget with a reference register in $::env(LCE_SDC_OUT)"
    }
    set references {}
    foreach {line name pin} $pairs {
        dict set references "$name $pin" 1
    }
    foreach pair [dict keys $references] {
        lassign $pair name pin
        foreach side {min max} {
            set latency [get_property [get_pins $pin] arrival_${side}_rise]
            if {![string is double -strict $latency] || abs($latency) > 1e6} {
                fail "no $side arrival of $name at $pin"
            }
            puts [format "check_views: reference %s %s %.3f %s" $name $side $latency $pin]
        }
    }
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

source [need_file $::env(LCE_GROUPS)]

foreach {interface direction names} $port_groups {
    set ports [get_ports $names]
    if {[llength $ports] != [llength $names]} {
        fail "$interface: [llength $ports] of [llength $names] ports found"
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths $option $ports -path_delay $side \
                          -group_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set from [get_full_name [get_property $path startpoint]]
                set to [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} {
            puts "check_views: slack $interface $direction $check none"
        } else {
            puts [format "check_views: slack %s %s %s %.3f %s %s" \
                $interface $direction $check $worst $from $to]
        }
    }
}

puts "check_views: done $step $mode $corner"
