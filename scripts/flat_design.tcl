# Flat design of both levels for timing

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/platform.tcl

# Open the session's raw report under a temporary name, so that a session that stops
# early leaves none behind
proc open_raw_report {} {
    set ::raw_file [required_env FLAT_OUT]
    file mkdir [file dirname $::raw_file]
    file delete $::raw_file
    set ::raw_channel [open $::raw_file.part w]
}

proc close_raw_report {} {
    emit end
    close $::raw_channel
    file rename -force $::raw_file.part $::raw_file
}

# Print a line and append it to the session's raw report, fields separated by tabs
proc emit {args} {
    puts [join $args "  "]
    puts $::raw_channel [join $args "\t"]
    flush $::raw_channel
}

# Append a line to the raw report alone, for rows too many to print
proc record {args} {
    puts $::raw_channel [join $args "\t"]
}

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "the environment gives no $name"
    }
    return $::env($name)
}

proc required_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty input $path"
    }
    return $path
}

# Format a time in ps, or "none" where the timer gives no finite value
proc ps {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    format %.2f $value
}

# Find the path of least slack among those that the options select
proc worst_path {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Give the slack, start and end of a path as report fields
proc path_fields {end} {
    if {$end eq ""} {
        return {none - -}
    }
    list [ps [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Read both levels' netlists and parasitics with the top's constraints of one mode,
# at the session's corner, and check that every copy of the slice is annotated
proc load_flat_design {} {
    set corner [required_env FLAT_CORNER]
    set mode [required_env FLAT_MODE]
    set slice_netlist [required_file [required_env FLAT_SLICE_NETLIST]]
    set top_netlist [required_file [required_env FLAT_TOP_NETLIST]]
    set slice_spef [required_file [required_env FLAT_SLICE_SPEF]]
    set top_spef [required_file [required_env FLAT_TOP_SPEF]]
    set top_sdc [required_file $::project_root/constraints/avc_top_$mode.sdc]
    set slice_sdc [required_file $::project_root/constraints/avc_slice_$mode.sdc]
    set slice_paths {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
    if {[info exists ::env(FLAT_SLICE_PATHS)]} {
        set slice_paths $::env(FLAT_SLICE_PATHS)
    }
    set_thread_count [required_env TIMING_THREADS]
    emit session $mode $corner

    # Read the cells of one corner, then link the top over the slice netlist
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $slice_netlist
    emit read netlist avc_slice $slice_netlist
    read_verilog $top_netlist
    emit read netlist avc_top $top_netlist
    link_design avc_top

    # Find the eight copies, each a hierarchical instance of the slice
    set copies {}
    foreach cell [get_cells u_slice*] {
        if {[get_property $cell ref_name] eq "avc_slice" && [get_property $cell is_hierarchical]} {
            lappend copies [get_full_name $cell]
        }
    }
    set copies [lsort -dictionary $copies]
    if {[llength $copies] != 8} {
        error "found [llength $copies] hierarchical copies of avc_slice in the top, not 8: $copies"
    }
    emit copies {*}$copies

    # Annotate the top, then each copy under its own path
    read_spef $top_spef
    emit read spef avc_top $top_spef
    foreach path $slice_paths {
        read_spef -path $path $slice_spef
        emit read spef $path $slice_spef
    }
    check_annotation $copies

    # Read the constraints of the mode as the sign-off reads them after the tree. The top's
    # port budgets count from the mean clock arrival at its own registers, as in the top's
    # sign-off, where the slices are blocks. Hide the slice registers from that mean while
    # the constraints are read, or their early clock would shift every port budget.
    set ::clock_tree_built [required_env FLAT_CLOCK_TREE]
    rename ::all_registers ::all_registers_of_both_levels
    proc ::all_registers {args} {
        lmap object [all_registers_of_both_levels {*}$args] {
            if {[string match u_slice*/* [get_full_name $object]]} continue
            set object
        }
    }
    set failed [catch {read_sdc $top_sdc} message]
    rename ::all_registers {}
    rename ::all_registers_of_both_levels ::all_registers
    if {$failed} {
        error $message
    }
    emit read sdc avc_top $top_sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    emit clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]

    # The top's constraints see the slices as blocks, so the SRAMs inside them take the
    # slice constraints' extra derate for their typical-only view here
    set derates 0
    set channel [open $slice_sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_timing_derate .*\[get_lib_cells [^]]+\]} $line]} {
            eval $line
            incr derates
        }
    }
    close $channel
    if {!$derates} {
        error "$slice_sdc sets no derate on a library cell"
    }
    emit derates $derates $slice_sdc
    return $copies
}

# Count the drivers without parasitics at each level. A driver that loads nothing,
# or a tie cell, whose net is constant, has no delay to time and is left out.
proc check_annotation {copies} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set counts [dict create avc_top 0]
    foreach copy $copies {
        dict set counts $copy 0
    }
    set listed 0
    set shown 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match Found* $line]} {
            continue
        }
        incr listed
        set pin [get_pins -quiet $line]
        if {$pin ne ""} {
            if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2
                    && ![llength [get_ports -quiet -of_objects $net]]} {
                continue
            }
        } elseif {[get_ports -quiet $line] eq ""} {
            error "report_parasitic_annotation lists $line, which is no pin or port"
        }
        set level avc_top
        if {[regexp {^(u_slice[0-9]+)/} $line -> copy]} {
            set level $copy
        }
        dict incr counts $level
        if {[incr shown] <= 20} {
            emit unannotated $line
        }
    }
    emit annotation listed $listed
    dict for {level count} $counts {
        emit annotation $level $count
    }
}

# Give the early and late clock latency at a register's clock pin for one clock edge
# (^ or v), from the arrival of that edge at the pin, rise or fall, whichever it sees
proc clock_latency {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set mark [expr {$edge eq "^" ? {\^} : "v"}]
    set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} [get_name $clock] $mark]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "v"}]]]
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [list [expr {$early - $offset}] [expr {$late - $offset}]]
        }
    }
    return {}
}

# Tell an SRAM's or a clock gate's clock pin. Linked from Liberty alone, an SRAM is
# known as a memory, not as a macro.
proc is_macro_or_gate {pin} {
    set inst [get_property $pin instance]
    expr {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]}
}

# List the register clock pins of each clock edge as {clock edge pins}. Macros and
# clock gates are no sinks of the tree and are left out, as the port budgets leave them.
proc register_clock_pins {} {
    set found {}
    foreach clock [all_clocks] {
        foreach {option edge} {-rise_clock ^ -fall_clock v} {
            set pins {}
            foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
                if {![is_macro_or_gate $pin]} {
                    lappend pins $pin
                }
            }
            lappend found [list $clock $edge $pins]
        }
    }
    return $found
}
