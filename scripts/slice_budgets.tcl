# Arrival and required times at the pins of every slice copy

source [file dirname [file normalize [info script]]]/flat_design.tcl

open_raw_report
set copies [load_flat_design]
set clock [get_clocks clk]
emit clock clk [ps [get_property $clock period]]

# Take the latest or earliest of a pin property over rise and fall and over several pins
proc extreme {pins property side} {
    set values {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin ${property}_${edge}]
            if {[ps $value] ne "none"} {
                lappend values $value
            }
        }
    }
    if {![llength $values]} {
        return none
    }
    ps [tcl::mathfunc::$side {*}$values]
}

# Trace where the top drives a pin from, through buffers: a tie cell, a port or a cell
proc top_source {pin} {
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        set ports [get_ports -quiet -of_objects $net]
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                return "port:[get_full_name $port]"
            }
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set inst [get_property $driver instance]
        set cell [get_property $inst ref_name]
        if {[string match TIEHI* $cell]} {
            return tie:1
        }
        if {[string match TIELO* $cell]} {
            return tie:0
        }
        if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
            return "cell:[get_full_name $driver]"
        }
        set net ""
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $input]
        }
    }
    return "cell:[get_full_name $pin]"
}

foreach copy $copies {
    # Find the copy's reference register, the one nearest the mean latency, from which
    # the slice's port budgets count
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $copy/* $name] || [is_macro_or_gate $pin]} {
            continue
        }
        set latency [clock_latency $pin $clock ^]
        if {[llength $latency]} {
            lappend latencies [list $name {*}$latency]
        }
    }
    if {![llength $latencies]} {
        error "no register of $copy has a clock latency"
    }
    set middles [lmap entry $latencies { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set ranked [lmap entry $latencies middle $middles { list [expr {abs($middle - $mean)}] {*}$entry }]
    lassign [lindex [lsort -real -index 0 $ranked] 0] offset name early late
    emit reference $copy $name [ps $early] [ps $late] [ps $mean] [llength $latencies]

    # Measure the arrival at the cells that each input feeds inside the copy, and the
    # required time at the cell that drives each output, so that the pin's wire counts outside
    foreach pin [get_pins $copy/*] {
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        set direction [get_property $pin direction]
        set port [string range [get_full_name $pin] [string length $copy/] end]
        set inside {}
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet $copy/$port]] {
            if {![get_property $candidate is_hierarchical]
                    && [get_property $candidate direction] eq ($direction eq "input" ? "input" : "output")} {
                lappend inside $candidate
            }
        }
        if {$direction eq "input"} {
            set late_time [extreme $inside arrival_max max]
            set early_time [extreme $inside arrival_min min]
        } else {
            set late_time [extreme $inside required_max min]
            set early_time [extreme $inside required_min max]
        }
        set source -
        if {$late_time eq "none" || $early_time eq "none"} {
            set source [expr {$direction eq "input" ? [top_source $pin] : "loads:[llength $inside]"}]
        }
        record pin $copy $port $direction $late_time $early_time [llength $inside] $source
    }
}

close_raw_report
