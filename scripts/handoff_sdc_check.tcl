# Slack of one level, mode and corner under one set of constraints

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/platform.tcl
suppress_message STA 1212

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set kind $::env(CHECK_KIND)
set sdc [file normalize $::env(CHECK_SDC)]
set raw_file [file normalize $::env(CHECK_OUT)]
set netlist [file normalize $::env(CHECK_NETLIST)]
set spef [file normalize $::env(CHECK_SPEF)]
file mkdir [file dirname $raw_file]
file delete $raw_file
set raw [open $raw_file.part w]
proc emit {args} {
    puts $::raw [join $args \t]
}
proc ps {value} {
    if {![string is double -strict $value]} {
        error "not a time: $value"
    }
    if {abs($value) > 1e20} {
        return INF
    }
    format %.3f $value
}
puts "handoff-sdc-check: $level $::env(CHECK_MODE) at $corner, $kind constraints [file tail $sdc]"
emit session $level $::env(CHECK_MODE) $corner $kind $sdc

# Load one corner alone: netlist, parasitics, cells, SRAM and block views
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $sram_lef] $::env(CHECK_BLOCK_LEFS)] {
    read_lef [file normalize $lef]
}
set libs [corner_libs $corner]
foreach pattern $::env(CHECK_BLOCK_LIBS) {
    lappend libs [string map [list % [string tolower $corner]] $pattern]
}
foreach lib $libs {
    read_liberty [file normalize $lib]
}
read_verilog $netlist
link_design $level
read_spef $spef

# The project's constraints are read as sign-off reads them, after the clock
# tree and from the project's root, with the parasitics read again after
# them. The hand-off copy is read as an integrator would.
if {$kind eq "project"} {
    set ::clock_tree_built 1
    cd $project_root
    uplevel #0 [list source $sdc]
    cd [file dirname $raw_file]
    read_spef $spef
} else {
    read_sdc $sdc
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Reference pins of the port delays, and their clock arrival
proc rise_arrival {clock pin} {
    with_output_to_variable report [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $report -> early late]} {
        return {}
    }
    list [ps $early] [ps $late]
}
set effective [file rootname $raw_file].sdc
write_sdc -no_timestamp -digits 6 $effective
set channel [open $effective]
set text [read $channel]
close $channel
set references {}
foreach {line clock pin} [regexp -all -inline -line \
        {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\].*$} $text] {
    dict set references $clock,$pin [list $clock $pin]
}
foreach {key value} $references {
    lassign $value clock pin
    set arrival [rise_arrival $clock [get_pins $pin]]
    if {![llength $arrival]} {
        error "no rising arrival of $clock at $pin"
    }
    emit reference $clock $pin {*}$arrival
}

# Early and late arrival at every register clock pin, from which the hand-off
# copy takes the pin nearest to the project's reference at every corner
if {$kind eq "project"} {
    foreach clock [all_clocks] {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [$pin instance]
            if {[get_property $inst is_macro]} {
                continue
            }
            set arrival [rise_arrival [get_name $clock] $pin]
            if {[llength $arrival]} {
                emit candidate [get_name $clock] [get_full_name $pin] {*}$arrival
            }
        }
    }
}

# Worst and total slack
foreach {check side} {setup max hold min} {
    emit worst $check [ps [worst_slack -$side]] [ps [total_negative_slack -$side]]
}

# Worst slack between each pair of clocks
foreach from [all_clocks] {
    foreach to [all_clocks] {
        set pair [get_name $from]>[get_name $to]
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
            set worst 1e30
            foreach end $ends {
                set worst [expr {min($worst, [get_property $end slack])}]
            }
            emit group $check $pair [ps $worst]
        }
    }
}

# Worst slack through every port and at every register and macro input
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
        continue
    }
    foreach {check side} {setup max hold min} {
        emit port $check [get_name $port] [ps [get_property $port slack_$side]]
    }
}
set endpoints [all_registers -data_pins]
foreach inst [get_cells *] {
    if {[get_property $inst is_macro]} {
        lappend endpoints {*}[get_pins -of_objects $inst -filter "direction == input"]
    }
}
foreach pin $endpoints {
    foreach {check side} {setup max hold min} {
        emit endpoint $check [get_full_name $pin] [ps [get_property $pin slack_$side]]
    }
}

emit end
close $raw
file rename -force $raw_file.part $raw_file
puts "handoff-sdc-check: wrote $raw_file"
