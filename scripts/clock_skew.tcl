# Clock arrival at every register of both levels

source [file dirname [file normalize [info script]]]/flat_design.tcl

open_raw_report
set copies [load_flat_design]

# Propagate the clocks in any case, so that an untreed clock shows its wire delays
# rather than an ideal zero
set_propagated_clock [all_clocks]

# Record the latency at every register clock pin, by clock and level
set clocked {}
foreach entry [register_clock_pins] {
    lassign $entry clock edge pins
    set name [get_name $clock]
    set missing 0
    foreach pin $pins {
        set full [get_full_name $pin]
        dict set clocked $full 1
        set latency [clock_latency $pin $clock $edge]
        if {![llength $latency]} {
            incr missing
            record no_latency $name $full
            continue
        }
        set level avc_top
        regexp {^(u_slice[0-9]+)/} $full -> level
        record latency $name $edge $level $full {*}[lmap value $latency { format %.3f $value }]
    }
    emit registers $name $edge [llength $pins] $missing
}

# List the registers that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[is_macro_or_gate $pin]} {
        continue
    }
    if {![dict exists $clocked [get_full_name $pin]]} {
        if {[incr unclocked] <= 20} {
            emit unclocked [get_full_name $pin]
        }
    }
}
emit unclocked_count $unclocked

# Record the SRAM clock pins too
foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} {
        set latency [clock_latency $pin [get_clocks clk] ^]
        if {[llength $latency]} {
            record macro_latency clk [get_full_name $pin] {*}[lmap value $latency { format %.3f $value }]
        }
    }
}

# Measure the insertion delay at each copy's clock pin, at the cells that it feeds inside
foreach copy $copies {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    set early ""
    set late ""
    foreach pin $loads {
        lassign [clock_latency $pin [get_clocks clk] ^] pin_early pin_late
        if {$pin_early eq ""} {
            continue
        }
        set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
        set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
    }
    emit slice_clock $copy [ps $early] [ps $late] [llength $loads]
}

close_raw_report
