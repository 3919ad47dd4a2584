# ============================================================================
# check_insertion.tcl  Clock insertion delay at one corner
# ============================================================================
#
# Run by scripts/check_insertion.sh once for each corner. It reads
# LCE_ROOT, LCE_DB, LCE_CORNER (slow or fast), PLATFORM_DIR and, if set,
# LCE_SPEF.

set limit_ps 350.0

proc fail {text} {
    puts "check_insertion: FAIL $::env(LCE_CORNER) $text"
    exit 1
}

foreach name {LCE_ROOT LCE_DB LCE_CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_insertion: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(LCE_CORNER)
set spef [expr {[info exists ::env(LCE_SPEF)] ? $::env(LCE_SPEF) : ""}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's cells at every threshold voltage the flow may use, and the SRAMs
# with their only (typical) view, which the SDC derates
switch $corner {
    slow    { set process SS }
    fast    { set process FF }
    default { fail "unknown corner" }
}

# Timing groups on output pins in the kit's Liberty
suppress_message STA 1212

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family [list \
            AO_${vt}_${process}_nldm_211120.lib.gz \
            INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            OA_${vt}_${process}_nldm_211120.lib.gz \
            SEQ_${vt}_${process}_nldm_220123.lib \
            SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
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
# Design and constraints
# ----------------------------------------------------------------------------

if {![file exists $::env(LCE_DB)]} {
    fail "$::env(LCE_DB) does not exist"
}
read_db $::env(LCE_DB)

set ::clock_tree_built 1
read_sdc $::env(LCE_ROOT)/constraints/lce_func.sdc

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated after the SDC"
    }
}

# Registers are taken from the timer. A register file's write clock has no
# clock attribute in its Liberty and is missed there, so every clock pin of
# a macro is added by its connection.
set sinks [all_registers -clock_pins]
set macros [get_cells -filter "ref_name =~ fake*" *]
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr blocks
    }
}
if {[llength $macros] != $blocks} {
    fail "[llength $macros] SRAM instances found by name, but $blocks macros in the database"
}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}
if {[llength $sinks] == 0} {
    fail "no register or macro clock pin found"
}

# Only the rising edge is measured
set falling [all_registers -fall_clock [all_clocks] -clock_pins]
if {[llength $falling] > 0} {
    fail "[llength $falling] registers clock on the falling edge, for example [get_full_name [lindex $falling 0]]"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Without a tree, the clock port's net reaches the registers directly
set block [ord::get_db_block]
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set net [[$block findBTerm $port] getNet]
    set direct 0
    foreach pin $sinks {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getId] == [$net getId]} {
            incr direct
        }
    }
    if {$direct > 0} {
        fail "no clock tree: $direct register and macro clock pins sit on the net of port $port"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "$spef does not exist"
    }
    read_spef $spef
    set parasitics "from $spef"
} else {
    source $::env(LCE_ROOT)/flow/layer_rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Latest arrival of the rising edge, with the SDC's derates. Both clocks
# rise at time zero at their ports. A detached clock pin still shows an
# arrival of zero, so each pin must first be reached by exactly one clock.
set latency [dict create]
set unclocked {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[llength [get_property $pin clocks]] != 1 || $arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set latency [get_full_name $pin] $arrival
}
if {[llength $unclocked] > 0} {
    fail "no clock reaches [llength $unclocked] pins, or more than one does, for example [lindex $unclocked 0]"
}

set worst_pin ""
set worst 0.0
set total 0.0
set over 0
dict for {pin arrival} $latency {
    set total [expr {$total + $arrival}]
    if {$arrival > $worst || $worst_pin eq ""} {
        set worst $arrival
        set worst_pin $pin
    }
    if {$arrival > $limit_ps} {
        incr over
    }
}
set mean [expr {$total / [dict size $latency]}]

puts "parasitics                       $parasitics"
puts [format "insertion_pins_%-17s %d" $corner [dict size $latency]]
puts [format "insertion_max_%-18s %.1f" ${corner}_ps $worst]
puts [format "insertion_mean_%-17s %.1f" ${corner}_ps $mean]
puts [format "insertion_worst_pin_%-12s %s" $corner $worst_pin]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that capture from or launch to each stream and the register
# port. The skew is reported only. Sign-off judges it against the mean.
set interfaces {
    in  {in_tdata* in_tvalid in_tuser in_tlast in_tready}
    x2  {x2_tdata* x2_tvalid x2_tlast x2_tready}
    out {out_tdata* out_tvalid out_tlast out_tready}
    cfg {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
}
foreach {interface patterns} $interfaces {
    set cells [concat \
        [get_fanout -from [get_ports $patterns -filter "direction == input"] -endpoints_only -only_cells -flat] \
        [get_fanin -to [get_ports $patterns -filter "direction == output"] -startpoints_only -only_cells -flat]]
    set times {}
    foreach cell [lsort -unique $cells] {
        foreach pin [get_pins -of_objects $cell] {
            set name [get_full_name $pin]
            if {[dict exists $latency $name]} {
                lappend times [dict get $latency $name]
            }
        }
    }
    if {[llength $times] == 0} {
        fail "no register found at the $interface ports"
    }
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "port_registers_%-17s %d" ${interface}_$corner [llength $times]]
    puts [format "port_skew_%-22s %.1f" ${interface}_${corner}_ps $skew]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$over > 0} {
    fail [format "%d pins above %.0f ps, worst %.1f ps at %s" $over $limit_ps $worst $worst_pin]
}
puts [format "check_insertion: PASS %s insertion delay %.1f ps at most, within %.0f ps" $corner $worst $limit_ps]
