# Paths behind the smallest margins

source [file dirname [file normalize [info script]]]/flat_design.tcl

open_raw_report
set copies [load_flat_design]
set corner [required_env FLAT_CORNER]
set clock [get_clocks clk]
set paths_file [file rootname $raw_file].paths
set report_options {-format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1}
file delete $paths_file

# Find each copy's reference register, nearest the mean latency, from which the slice
# port budgets count
set references {}
foreach copy $copies {
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $copy/* $name] || [is_macro_or_gate $pin]} continue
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
    dict set references $copy [list $name $early $late]
    emit reference $copy $name [ps $early] [ps $late] [ps $mean]
}

# Measure the mean latency of the top's own registers, from which its port budgets count
set middles {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match u_slice*/* [get_full_name $pin]] || [is_macro_or_gate $pin]} continue
    set latency [clock_latency $pin $clock ^]
    if {[llength $latency]} {
        lappend middles [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
    }
}
emit top_mean [ps [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]] [llength $middles]

# Take the latest arrival over rise and fall at a list of pins, with the pin
proc latest_arrival {pins} {
    set latest ""
    set found ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin arrival_max_$edge]
            if {[ps $value] eq "none"} continue
            if {$latest eq "" || $value > $latest} {
                set latest $value
                set found $pin
            }
        }
    }
    list $latest $found
}

# Find the cells inside a copy that a boundary input feeds
proc inside_loads {pin} {
    set loads {}
    foreach candidate [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq "input"} {
            lappend loads $candidate
        }
    }
    return $loads
}

# Measure the broadcast buses at every copy: the latest arrival at the cells behind
# each pin, counted from the copy's reference register as the budget is
set broadcast {fill {fill_* miss_credit} shootdown {sd_valid sd_range*}}
set latest_pins {}
dict for {bus patterns} $broadcast {
    set bus_latest ""
    foreach copy $copies {
        set copy_latest ""
        foreach pattern $patterns {
            foreach pin [get_pins $copy/$pattern] {
                lassign [latest_arrival [inside_loads $pin]] time load
                if {$time ne "" && ($copy_latest eq "" || $time > [lindex $copy_latest 0])} {
                    set copy_latest [list $time $pin $load]
                }
            }
        }
        if {$copy_latest eq ""} {
            error "no arrival at the $bus pins of $copy"
        }
        lassign $copy_latest time pin load
        set outside [expr {$time - [lindex [dict get $references $copy] 2]}]
        set end [worst_path -path_delay max -through $pin]
        emit broadcast $bus $copy [get_full_name $pin] [ps $time] [ps $outside] \
            [get_full_name [get_property $end startpoint]] [get_full_name $load]
        if {$bus_latest eq "" || $outside > [lindex $bus_latest 0]} {
            set bus_latest [list $outside $pin]
        }
    }
    lappend latest_pins [lindex $bus_latest 1]
}

# List the ten least slacks of each check, one path an endpoint
foreach {check side} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        emit least $check {*}[path_fields $end]
    }
}

# Give the clock latency of a path's capture register, or none for a port
proc capture_latency {end} {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin eq "" || [get_property $end endpoint_clock] eq ""} {
        return {none none}
    }
    set latency [clock_latency $pin [get_property $end endpoint_clock] ^]
    if {![llength $latency]} {
        return {none none}
    }
    lmap value $latency { ps $value }
}

# Split a path's data arrival into cell and wire delays
set path_instances {}
proc path_summary {label end} {
    global path_instances
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]
    set cells 0.0
    set wires 0.0
    set stages 0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin direction] eq "input" && [get_property $pin is_port] == 0} {
            set wires [expr {$wires + $step}]
        } else {
            set cells [expr {$cells + $step}]
            incr stages
        }
        if {![get_property $pin is_port]} {
            dict set path_instances [get_full_name [get_property $pin instance]] 1
        }
    }
    if {![get_property $start is_port]} {
        dict set path_instances [get_full_name [get_property $start instance]] 1
    }
    emit path $label [ps [get_property $end slack]] [get_full_name $start] \
        [get_full_name [get_property $end endpoint]] start_arrival [ps [get_property [lindex $points 0] arrival]] \
        cells [ps $cells] stages $stages wires [ps $wires] arrival [ps $previous] \
        capture_latency {*}[capture_latency $end] required [ps [get_property $end required]]
}

# Report the chosen paths in full
set chosen [list \
    "worst setup" [list -path_delay max] \
    "worst hold" [list -path_delay min]]
if {[info exists ::env(MARGIN_THROUGH)]} {
    foreach name $::env(MARGIN_THROUGH) {
        set through [get_pins -quiet $name]
        if {$through eq ""} {
            set through [get_ports $name]
        }
        lappend chosen "setup through $name" [list -path_delay max -through $through]
    }
}
foreach pin $latest_pins {
    lappend chosen "setup through [get_full_name $pin]" [list -path_delay max -through $pin]
}
foreach {label selection} $chosen {
    set end [worst_path {*}$selection]
    if {$end eq ""} {
        error "no path for $label"
    }
    path_summary $label $end
    set channel [open $paths_file a]
    puts $channel "==== $label, $corner"
    close $channel
    report_checks -path_delay [lindex $selection 1] -through [get_property $end startpoint] \
        -to [get_property $end endpoint] {*}$report_options >> $paths_file
}
emit paths $paths_file

# Read the placement of the path cells from both levels' DEFs. A cell inside a copy is
# placed by the copy's origin and orientation (N or FN, the mirrored one).
proc def_components {path wanted} {
    set found {}
    set width ""
    set channel [open $path]
    set scale 1000.0
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set scale [expr {double($units)}]
        } elseif {[regexp {^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $line -> x0 x1]} {
            set width [expr {($x1 - $x0) / $scale}]
        } elseif {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $line \
                -> name master x y orientation]} {
            set name [string map {\\ {}} $name]
            if {[dict exists $wanted $name]} {
                dict set found $name [list $master [expr {$x / $scale}] [expr {$y / $scale}] $orientation]
            }
        }
    }
    close $channel
    if {$width eq ""} {
        error "$path gives no die area"
    }
    list $found $width
}

set top_wanted {}
set slice_wanted {}
foreach name [dict keys $path_instances] {
    if {[regexp {^(u_slice\d+)/(.*)$} $name -> copy local]} {
        dict set slice_wanted $local 1
        dict set top_wanted $copy 1
    } else {
        dict set top_wanted $name 1
    }
}
lassign [def_components [required_file [required_env MARGIN_TOP_DEF]] $top_wanted] top_place
lassign [def_components [required_file [required_env MARGIN_SLICE_DEF]] $slice_wanted] slice_place slice_width
foreach name [lsort -dictionary [dict keys $path_instances]] {
    if {[regexp {^(u_slice\d+)/(.*)$} $name -> copy local]} {
        lassign [dict get $top_place $copy] - origin_x origin_y orientation
        lassign [dict get $slice_place $local] master x y
        set x [expr {$orientation eq "FN" ? $origin_x + $slice_width - $x : $origin_x + $x}]
        set y [expr {$origin_y + $y}]
    } elseif {[dict exists $top_place $name]} {
        lassign [dict get $top_place $name] master x y
    } else {
        emit place $name none
        continue
    }
    emit place $name $master [format %.1f $x] [format %.1f $y]
}

close_raw_report
