# Flat timing of one mode at one corner

source [file dirname [file normalize [info script]]]/flat_design.tcl

open_raw_report
set copies [load_flat_design]

# Measure the slack of the whole design
foreach {check side} {setup max hold min} {
    set violators 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < 0} {
            incr violators
        }
    }
    emit slack $check [ps [worst_slack -$side]] [ps [total_negative_slack -$side]] $violators
}

# Time the paths into and out of each copy through its boundary pins
set boundary {}
foreach copy $copies {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins $copy/*] {
            if {[get_property $pin direction] eq $direction && ![llength [get_property $pin clocks]]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            error "$copy has no $direction pins apart from clocks"
        }
        lappend boundary {*}$pins
        dict set crossing_pins $copy $direction $pins
        foreach {check side} {setup max hold min} {
            emit crossing $check $copy $direction {*}[path_fields [worst_path -path_delay $side -through $pins]]
        }
    }
}

# Write the worst crossing paths in full beside the raw report
set paths_file [file rootname $raw_file].paths
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $paths_file
emit paths $paths_file

# Follow nets through buffers and logic to the registers and ports that they reach
proc reached_from {nets} {
    set registers {}
    set ports {}
    set visited {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        if {[dict size $visited] > 200} {
            error "the cone from [[lindex [dict keys $visited] 0] getName] passes more than 200 nets"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend registers [list $inst [[$iterm getMTerm] getName]]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    list $registers $ports
}

# Count the registers between each pass_in bit and its pass_out bit. Scan inputs
# and scan outputs belong to the chains, not to the bus.
set block [ord::get_db_block]
set bits 0
set first_stage {}
set second_stage {}
while {[set input [$block findBTerm "pass_in\[$bits\]"]] ne "NULL"} {
    set expected "pass_out\[$bits\]"
    set stages {}
    set note ok
    set nets [list [$input getNet]]
    while {1} {
        lassign [reached_from $nets] registers ports
        set data {}
        set other {}
        foreach entry $registers {
            lassign $entry inst pin
            if {$pin eq "D"} {
                lappend data $inst
            } elseif {$pin ne "SI"} {
                lappend other "[$inst getName]/$pin"
            }
        }
        set bus_ports [lsearch -all -inline -not -glob $ports scan_out*]
        if {[llength $other]} {
            set note "reaches [lindex $other 0]"
            break
        }
        if {[llength $bus_ports]} {
            if {$bus_ports ne [list $expected] || [llength $data]} {
                set note "reaches [join [concat $bus_ports [lmap inst $data { $inst getName }]] {, }]"
            }
            break
        }
        if {[llength $data] != 1} {
            set note "[llength $data] registers at stage [expr {[llength $stages] + 1}]"
            break
        }
        set register [lindex $data 0]
        lappend stages $register
        if {[llength $stages] > 8} {
            set note "no $expected after 8 stages"
            break
        }
        set nets {}
        foreach iterm [$register getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    emit pass_bit $bits [llength $stages] $note {*}[lmap inst $stages { string map {\\ {}} [$inst getName] }]
    if {[llength $stages] == 2} {
        lappend first_stage [lindex $stages 0]
        lappend second_stage [lindex $stages 1]
    }
    incr bits
}
if {!$bits} {
    error "the top has no port pass_in\[0\]"
}

# Time the three segments of the bus
proc stage_pins {insts pin} {
    get_pins [lmap inst $insts { expr {"[$inst getName]/$pin"} }]
}
if {[llength $first_stage]} {
    set segments [list \
        input [list -from [get_ports pass_in*] -to [stage_pins $first_stage D]] \
        middle [list -from [stage_pins $first_stage CLK] -to [stage_pins $second_stage D]] \
        output [list -from [stage_pins $second_stage CLK] -to [get_ports pass_out*]]]
    foreach {segment selection} $segments {
        foreach {check side} {setup max hold min} {
            emit pass_segment $check $segment {*}[path_fields [worst_path -path_delay $side {*}$selection]]
        }
    }
}

# Gather the classes of path for the hand-off report: class, copy and selection
set classes {}
foreach copy $copies {
    set cells [get_cells $copy/*]
    lappend classes inside_slice $copy [list -from $cells -to $cells]
}
foreach {name direction} {slice_to_spine output spine_to_slice input} {
    foreach copy $copies {
        lappend classes $name $copy [list -through [dict get $crossing_pins $copy $direction]]
    }
}
set spine_cells {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend spine_cells $cell
    }
}
lappend classes spine - [list -from $spine_cells -to $spine_cells]
set port_inputs {}
foreach port [all_inputs] {
    if {![string match pass_in* [get_full_name $port]] && ![llength [get_property $port clocks]]} {
        lappend port_inputs $port
    }
}
set port_outputs {}
foreach port [all_outputs] {
    if {![string match pass_out* [get_full_name $port]]} {
        lappend port_outputs $port
    }
}
lappend classes top_inputs - [list -from $port_inputs] top_outputs - [list -to $port_outputs]
if {[llength $first_stage]} {
    foreach {segment selection} $segments {
        lappend classes pass_$segment - $selection
    }
}

# Time each class and copy, and keep the selection of the worst for the full report
set worst {}
foreach {name copy selection} $classes {
    foreach {check side} {setup max hold min} {
        set end [worst_path -path_delay $side {*}$selection]
        emit path_class $check $name $copy {*}[path_fields $end]
        if {$end eq ""} {
            continue
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $name $check] || $slack < [lindex [dict get $worst $name $check] 0]} {
            dict set worst $name $check [list $slack $selection]
        }
    }
}

# Write the worst path of each class in full, the least slack first where several
# path groups meet the class
set class_file [file rootname $raw_file].classes
set channel [open $class_file w]
close $channel
dict for {name checks} $worst {
    dict for {check entry} $checks {
        set channel [open $class_file a]
        puts $channel "==== $name, $check"
        close $channel
        report_checks {*}[lindex $entry 1] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
            -digits 1 >> $class_file
    }
}
emit class_paths $class_file

close_raw_report
