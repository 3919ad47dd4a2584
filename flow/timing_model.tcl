# ============================================================================
# timing_model.tcl  Port timing tables of the final block
# ============================================================================

# One corner and one mode a session. The tables are written as plain lines
# that scripts/liberty_model.py turns into the early and late Liberty models.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LCE_VIEW_DB)
read_spef $::env(LCE_VIEW_SPEF)

set mode   $::env(LCE_VIEW_MODE)
set corner [lindex $::env(CORNERS) 0]
set suffix [dict get {slow ss fast ff} $corner]
set tables $::env(LCE_VIEW_WORK)/tables_${mode}_$suffix.txt

# The sessions of the other modes and corners run beside this one, so every
# file of the work folder carries the mode and corner
set ::mode_corner ${mode}_$suffix
file mkdir $::env(LCE_VIEW_WORK)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tables are measured from zero budgets, an ideal load and no
# uncertainty, so the port drivers, loads and uncertainties come out of the
# mode's constraints. The parent applies its own.
set sdc $::env(LCE_ROOT)/constraints/lce_$mode.sdc
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern expected} {
    {^set_driving_cell .*$}      1
    {^set_load .*$}              2
    {^set_clock_uncertainty .*$} 4
} {
    set count [regsub -all -line $pattern $text {} text]
    if {$count != $expected} {
        error "timing_model: $count lines match '$pattern' in $sdc, $expected expected"
    }
}
set model_sdc $::env(LCE_VIEW_WORK)/model_${mode}_$suffix.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

# The port budgets are recorded instead of applied, to learn each port's
# clock and the reference register of each clock. OpenSTA can't remove an
# input delay with a reference pin once it is set.
set ::budgets {}
set ::references {}
proc record_budget {direction words} {
    set clock ""
    set reference ""
    foreach {option value} [lrange $words 0 end-1] {
        switch -- $option {
            -clock         { set clock $value }
            -reference_pin { set reference [get_full_name $value] }
        }
    }
    if {$clock eq ""} {
        error "timing_model: port budget without a clock: $words"
    }
    if {$reference ne ""} {
        dict set ::references $clock $reference
    }
    foreach port [lindex $words end] {
        set name [get_full_name $port]
        if {[dict exists $::budgets $name]
            && [dict get $::budgets $name] ne [list $direction $clock]} {
            error "timing_model: $name has budgets on two clocks"
        }
        dict set ::budgets $name [list $direction $clock]
    }
}
rename set_input_delay  ::model_set_input_delay
rename set_output_delay ::model_set_output_delay
proc set_input_delay  {args} { record_budget input  $args }
proc set_output_delay {args} { record_budget output $args }

# Ports held by case analysis are recorded as they are set; held pins
# inside the block only shape its timing
set ::constants {}
rename set_case_analysis ::model_set_case_analysis
proc set_case_analysis {value objects} {
    foreach object $objects {
        set name [get_full_name $object]
        if {[llength [get_ports -quiet $name]] > 0} {
            lappend ::constants $name
        }
    }
    ::model_set_case_analysis $value $objects
}

set ::clock_tree_built 1
read_sdc $model_sdc

foreach command {set_input_delay set_output_delay set_case_analysis} {
    rename $command {}
    rename ::model_$command $command
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Reset pins assert asynchronously and are bounded by a maximum delay in
# the block's constraints, which no Liberty arc carries. Ports held by case
# analysis get no arc either.
set reset_ports {rst_n cfg_rst_n}
set clock_ports {}
set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        dict set port_clocks [get_full_name $source] [get_name $clock] [get_property $clock period]
    }
}
if {![dict exists $::references clk] || ![dict exists $::references cfg_clk]} {
    error "timing_model: no reference register for clk and cfg_clk"
}

set data_inputs {}
set outputs {}
set file [open $tables w]
puts $file "mode $mode"
puts $file "corner $corner"
dict for {name budget} $::budgets {
    lassign $budget direction clock
    if {$name in $reset_ports || $name in $clock_ports || $name in $::constants} {
        continue
    }
    set port [get_ports $name]
    if {$direction eq "input"} {
        lappend data_inputs $name
        set_input_delay 0 -clock $clock $port
    } else {
        lappend outputs $name
        set_output_delay 0 -clock $clock $port
    }
    puts $file "port $name $direction $clock"
}
dict for {name clock} $port_clocks {
    dict for {clock_name period} $clock {
        puts $file "clock $name $clock_name $period [dict get $::references $clock_name]"
    }
}

# The load that a parent driver sees at an input, wire included
proc net_capacitance {name} {
    set path $::env(LCE_VIEW_WORK)/net_$::mode_corner.rpt
    report_net -digits 4 $name > $path
    set file [open $path]
    set report [read $file]
    close $file
    if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
        error "timing_model: no total capacitance in the report of net $name"
    }
    return [expr {$high eq "" ? $low : $high}]
}
foreach name [lsort -unique [concat $data_inputs $clock_ports $reset_ports $::constants]] {
    puts $file [format "capacitance %s %.4f" $name [net_capacitance $name]]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Slack is read at the port for each point of the tables. With zero budgets
# and no uncertainty, a setup constraint is the period less the setup
# slack, a hold constraint the negative hold slack, the late clock-to-output
# delay the period less the setup slack and the early one the hold slack.
# The 8 fF port load of the block's constraints is one of the points, and
# the points are dense where parent clocks and drivers usually lie, since
# the tables are interpolated linearly
set clock_slews {10 25 50 75 100}
set data_slews  {5 10 20 40 80 160 320}
set loads       {1 2 4 8 16 32 64}
puts $file "index clock_slew $clock_slews"
puts $file "index data_slew $data_slews"
puts $file "index load $loads"

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.4f $value]
}

proc port_figures {name properties} {
    set port [get_ports $name]
    set values {}
    foreach property $properties {
        lappend values [figure [get_property $port $property]]
    }
    return $values
}

set input_properties  {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set output_properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                       slew_max_rise slew_max_fall slew_min_rise slew_min_fall}

# A port load reaches the delay of an extracted net only when the
# parasitics are read again after it is set. OpenSTA keeps the reduced
# parasitics of the earlier load otherwise.
foreach data_slew $data_slews load $loads j [lsearch -all $data_slews *] {
    set_input_transition $data_slew [get_ports $data_inputs]
    set_load $load [get_ports $outputs]
    read_spef $::env(LCE_VIEW_SPEF)
    foreach clock_slew $clock_slews i [lsearch -all $clock_slews *] {
        set_input_transition $clock_slew [get_ports $clock_ports]
        foreach name $data_inputs {
            puts $file "input $name $i $j [port_figures $name $input_properties]"
        }
        foreach name $outputs {
            puts $file "output $name $i $j [port_figures $name $output_properties]"
        }
        if {$j > 0} {
            continue
        }
        dict for {clock reference} $::references {
            set pin [get_pins $reference]
            set values {}
            foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
                lappend values [figure [get_property $pin $property]]
            }
            puts $file "tree $clock $i $values"
        }
    }
}

# ----------------------------------------------------------------------------
# Path clocks
# ----------------------------------------------------------------------------

# Each figure above is taken as relative to the port's own clock. The worst
# path through every port must therefore be captured or launched by it.
set_input_transition [lindex $clock_slews 1] [get_ports $clock_ports]
set_input_transition [lindex $data_slews 2] [get_ports $data_inputs]
set strays 0
foreach name [concat $data_inputs $outputs] {
    lassign [dict get $::budgets $name] direction clock
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        foreach path [find_timing_paths $option [get_ports $name] -path_delay $side -group_path_count 1] {
            set ends {}
            foreach property {startpoint_clock endpoint_clock} {
                set found [get_property $path $property]
                lappend ends [expr {$found eq "" ? "none" : [get_name $found]}]
            }
            if {[lsort -unique $ends] ne [list $clock]} {
                puts "timing_model: $name $side path from [lindex $ends 0] to [lindex $ends 1], not $clock alone"
                incr strays
            }
        }
    }
}
if {$strays > 0} {
    error "timing_model: $strays port paths on another clock"
}

puts $file "end"
close $file
puts "timing_model: $tables"
