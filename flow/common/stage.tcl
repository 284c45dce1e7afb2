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

# Open the database of an earlier stage with the views of one corner
proc open_stage {name corner} {
    global build_dir
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $build_dir/$name.odb
}

# Read the constraints and the wire estimates for timing before routing,
# and keep the barred cells out of repair. The scan controls stay free in the
# flow, so that repair also sees the scan enable tree and the shift paths.
proc load_timing {sdc} {
    global dont_use_layout
    set_dont_use $dont_use_layout
    read_sdc $sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_wire_estimates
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
