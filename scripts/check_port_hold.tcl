# ============================================================================
# check_port_hold.tcl  Port-path hold slack at FF in one mode
# ============================================================================
#
# Run by scripts/check_port_hold.sh once for each mode. It reads LCE_DB,
# LCE_SPEF, LCE_MODE, LCE_SDC, LCE_PORT_HOLD_LIMIT and PLATFORM_DIR.

proc fail {text} {
    puts "check_port_hold: FAIL $::env(LCE_MODE) $text"
    exit 1
}

foreach name {LCE_DB LCE_SPEF LCE_MODE LCE_SDC LCE_PORT_HOLD_LIMIT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_port_hold: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(LCE_MODE)
set limit_ps $::env(LCE_PORT_HOLD_LIMIT)
if {![string is double -strict $limit_ps]} {
    fail "limit $limit_ps is not a number"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Hold is judged at FF alone. The SRAMs have only a typical view, which the
# SDC derates.
suppress_message STA 1212

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family [list \
            AO_${vt}_FF_nldm_211120.lib.gz \
            INVBUF_${vt}_FF_nldm_220122.lib.gz \
            OA_${vt}_FF_nldm_211120.lib.gz \
            SEQ_${vt}_FF_nldm_220123.lib \
            SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
        set path $lib_dir/asap7sc7p5t_$family
        if {![file exists $path]} {
            fail "$path does not exist"
        }
        read_liberty $path
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
    set path $lib_dir/$macro.lib
    if {![file exists $path]} {
        fail "$path does not exist"
    }
    read_liberty $path
}
set_cmd_units -time ps

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach name {LCE_DB LCE_SDC LCE_SPEF} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}
read_db $::env(LCE_DB)

# Sign-off's resolved constraints are written in ns
proc read_constraints {} {
    set unit [expr {[info exists ::env(LCE_SDC_UNIT)] ? $::env(LCE_SDC_UNIT) : "ps"}]
    if {$unit ni {ps ns}} {
        fail "SDC time unit $unit is neither ps nor ns"
    }
    set_cmd_units -time $unit
    read_sdc $::env(LCE_SDC)
    set_cmd_units -time ps
}

set ::clock_tree_built 1
read_constraints
puts "constraints                  $::env(LCE_SDC)"

# A clock gate whose test enable the constraints hold at 1 passes no rising
# edge in the timer (the shift constraints say why they hold them at 0).
# Should the constraints hold one at 1, the pin is set to don't-care and the
# SDC read again, so that the port budgets count from the mean arrival at
# every register; the count of such pins is reported.
suppress_message STA 1521
set released {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
        lappend released $enable
    }
}
if {[llength $released] > 0} {
    set_logic_dc $released
    read_constraints
}
puts [format "%-28s %d" clock_gates_released [llength $released]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(LCE_SPEF)

# Clock-tree load cells drive no net and are the only drivers the SPEF may
# leave out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set counted ""
set floating 0
foreach line $annotation {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set counted $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        if {$partial > 0} {
            fail "$partial drivers are partially annotated by the SPEF"
        }
    } elseif {[regexp {^\S+$} $line]} {
        set driver [get_pins -quiet $line]
        if {$driver eq ""} {
            fail "the SPEF leaves the net of port $line unannotated"
        }
        set net [[sta::sta_to_db_pin $driver] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "the SPEF leaves net [$net getName] unannotated"
        }
        incr floating
    } else {
        fail "annotation report line not parsed: $line"
    }
}
if {$counted eq "" || $counted != $floating} {
    fail "annotation report gives [expr {$counted eq "" ? "no" : $counted}] unannotated drivers, $floating listed"
}
puts [format "%-28s %d" unannotated_without_load $floating]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Clocks and resets have no hold relation at the ports
set excluded {clk cfg_clk rst_n cfg_rst_n}
foreach name $excluded {
    if {[get_ports -quiet $name] eq ""} {
        fail "port $name not found"
    }
}

set groups {
    in   {in_*}
    x2   {x2_*}
    out  {out_*}
    cfg  {cfg_*}
    test {scan_in* scan_out* scan_en test_mode}
}

set members [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground} || $name in $excluded} {
        continue
    }
    if {$direction ni {input output}} {
        fail "port $name has direction $direction"
    }
    set found ""
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found $group
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        fail "port $name belongs to no interface group"
    }
    dict lappend members $found $port
}

# ----------------------------------------------------------------------------
# Hold slack per port
# ----------------------------------------------------------------------------

# The far end is the capturing pin of an input port's path and the
# launching pin of an output port's path
set slack [dict create]
set far [dict create]
set held {}
set untimed {}
foreach {group patterns} $groups {
    if {![dict exists $members $group]} {
        fail "no port found in group $group"
    }
    foreach port [dict get $members $group] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -to $port -path_delay min -group_path_count 1 -sort_by_slack]
        }
        set worst ""
        foreach path $paths {
            set value [get_property $path slack]
            if {![string is double -strict $value]} {
                fail "hold slack '$value' at port $name"
            }
            if {$worst eq "" || $value < $worst} {
                set worst $value
                if {[get_property $port direction] eq "input"} {
                    set end [get_full_name [get_property $path endpoint]]
                } else {
                    set end [get_full_name [get_property $path startpoint]]
                }
            }
        }
        if {$worst ne ""} {
            dict set slack $name $worst
            dict set far $name $end
            continue
        }
        set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
        if {$value in {0 1}} {
            lappend held "$name $value"
        } else {
            lappend untimed $name
        }
    }
}

puts ""
puts [format "%-10s %-14s %9s  %s" port "" slack_ps "far end"]
foreach name [lsort -dictionary [dict keys $slack]] {
    puts [format "%-10s %-14s %9.2f  %s" port $name [dict get $slack $name] [dict get $far $name]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

puts ""
puts [format "%-5s %-6s %-5s %5s %5s %9s  %-14s %s" group mode name ports timed worst_ps port "far end"]
set under {}
foreach {group patterns} $groups {
    set timed 0
    set worst ""
    foreach port [dict get $members $group] {
        set name [get_full_name $port]
        if {![dict exists $slack $name]} {
            continue
        }
        incr timed
        set value [dict get $slack $name]
        if {$worst eq "" || $value < $worst} {
            set worst $value
            set worst_port $name
        }
    }
    set count [llength [dict get $members $group]]
    if {$timed == 0} {
        puts [format "%-5s %-6s %-5s %5d %5d %9s" group $mode $group $count 0 -]
        lappend under "$group has no timed port"
        continue
    }
    puts [format "%-5s %-6s %-5s %5d %5d %9.2f  %-14s %s" group $mode $group $count $timed \
        $worst $worst_port [dict get $far $worst_port]]
    if {$worst < $limit_ps} {
        lappend under [format "%s %.2f ps at %s" $group $worst $worst_port]
    }
}

# Ports held by case analysis have no timing arc to begin with
foreach entry $held {
    lassign $entry name value
    puts "held  $mode $name at $value by case analysis, no hold path expected"
}
foreach name $untimed {
    puts "untimed $mode $name has no timed hold path"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set misses {}
if {[llength $under] > 0} {
    lappend misses "[join $under {, }] (limit $limit_ps ps)"
}
if {[llength $untimed] > 0} {
    lappend misses "[llength $untimed] ports without a timed hold path, for example [lindex $untimed 0]"
}
if {[llength $misses] > 0} {
    fail [join $misses " and "]
}
puts [format "check_port_hold: PASS %s every group holds at least %s ps, %d ports timed, %d held" \
    $mode $limit_ps [dict size $slack] [llength $held]]
