# Stage helpers shared by the levels

# Read the technology, the cells and the views of one corner
proc read_views {corner} {
    global tech_lef cell_lefs sram_lef
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $sram_lef]] {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# Open the database of an earlier stage with the views of one corner, or of
# several, each under its own lower-case name
proc open_stage {name corners} {
    global build_dir
    if {[llength $corners] == 1} {
        foreach lib [corner_libs $corners] {
            read_liberty $lib
        }
    } else {
        define_corners {*}[string tolower $corners]
        foreach corner $corners {
            foreach lib [corner_libs $corner] {
                read_liberty -corner [string tolower $corner] $lib
            }
        }
    }
    read_db $build_dir/$name.odb
}

# Read the constraints and the wire estimates for timing before routing,
# and keep the barred cells out of repair. The scan controls stay free in the
# flow, so that repair also sees the scan enable tree and the shift paths.
proc load_timing {sdc} {
    global dont_use_layout
    set_dont_use $dont_use_layout
    read_constraints $sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_wire_estimates
}

# Read an SDC and stop on any warning of the reader. A name that matches
# nothing is only a warning there, and would drop its constraint unseen.
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $messages]
    if {[llength $warnings]} {
        error "SDC reader warnings on $sdc ([llength $warnings]), the first: [lindex $warnings 0]"
    }
}

# Stop on an endpoint, port or register that the constraints leave untimed
proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]} {
        error "the constraints leave endpoints untimed"
    }
}

# Stop on a macro that is not fixed, lies outside the core or off the site
# grid, or overlaps another. check_placement passes a macro off the grid.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        dict for {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        dict set boxes $name $box
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend faults "$name is off the site grid at ([$box xMin], [$box yMin])"
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "Macros: [dict size $boxes], fixed inside the core on the site grid, apart"
}

# Stop on a supply pin that is on no supply net of its kind, which
# check_power_grid does not see, and on a supply net in pieces
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins on no supply net, the first: [lindex $open 0]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Read the constraints of a stage behind the clock tree, with propagated
# clocks and the port budgets counted from the registers' mean arrival.
# Timing is brought up first, because a read of the SDC that does so reports
# the libraries' warnings of the fast corner as its own and fails.
proc load_tree_timing {sdc} {
    worst_slack -max
    set ::clock_tree_built 1
    load_timing $sdc
    set_propagated_clock [all_clocks]
}

# Estimate signal wires on M2 and M3, where most of them run, and clock wires
# on M5
proc set_wire_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M2 M3}
    set_wire_rc -clock -layer M5
}

# Write the database of a stage, and its DEF and netlist where checks read them
proc save_stage {name {with_def 0}} {
    global build_dir
    file mkdir $build_dir
    write_db $build_dir/$name.odb
    if {$with_def} {
        write_def $build_dir/$name.def
        write_verilog $build_dir/$name.v
    }
}

# Area of a master in um2
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Name of the scan twin of a flop master, or an empty string
proc scan_twin_name {master_name} {
    global scan_twins
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master_name -> base flavour]} {
        return ""
    }
    if {![dict exists $scan_twins $base]} {
        return ""
    }
    return "[dict get $scan_twins $base]_ASAP7_75t_$flavour"
}

# Print a line and append it to a report file
proc report_line {file text} {
    puts $text
    set channel [open $file a]
    puts $channel $text
    close $channel
}

# Route globally, write the congestion report and fail on overflow beyond
# the given number of tracks. A number of rounds turns off the early end,
# which can stop with overflow left. Routes are not weighted by slack: on the
# slice, slack-driven routes left a few gcell edges over capacity that plain
# routes clear.
proc route_globally {congestion rounds {allowed 0}} {
    file delete $congestion
    with_output_to_variable text {
        global_route -verbose -critical_nets_percentage 0 -congestion_iterations $rounds -congestion_report_file $congestion
    }
    puts $text
    if {![regexp {Total +[0-9]+ +[0-9]+ +([0-9.]+)% +([0-9]+) / +([0-9]+) / +([0-9]+)} $text -> usage - - overflow]} {
        error "no congestion figures from global routing"
    }
    puts "Global route: $usage% of the resources used, $overflow overflow"
    if {$overflow > $allowed} {
        error "global route overflows by $overflow"
    }
}

# Commands of the layout tool's own, behind neutral names
source [file join [file dirname [file normalize [info script]]] .. .. tools pnr_hooks.tcl]
