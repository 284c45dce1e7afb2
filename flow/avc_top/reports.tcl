# avc_top stage reports

# Read the mean clock arrival at the slice's registers, by corner, from the slice's own
# clock report
proc slice_insertion {report corner} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp "mean register clock arrival at $corner: (\[0-9.\]+) ps" $text -> value]} {
        error "$report gives no mean register clock arrival at $corner"
    }
    return $value
}

# Read the earliest (min) or latest (max) register of the slice from a timing view, as a
# table over the slew at its clock pin
proc view_table {lib side} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
        error "$lib gives no ${side}_clock_tree_path for the slice clock"
    }
    set index {}
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {$template ne "scalar" && ![regexp $pattern $text -> index]} {
        error "$lib has no index for $template"
    }
    list [split $index ,] [split $values ,]
}

# Look a table up at one slew, straight between its points
proc table_at {table slew} {
    lassign $table index values
    if {[llength $values] == 1} { return [lindex $values 0] }
    for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
    set x0 [lindex $index [expr {$point - 1}]]
    set x1 [lindex $index $point]
    set y0 [lindex $values [expr {$point - 1}]]
    set y1 [lindex $values $point]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Mean of the early and late arrival of a clock's rising edge at a pin
proc rise_arrival {clock pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        error "no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2}
}

proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# Find the pin at which a group of registers can be delayed: the clock gate nearest above
# them, or the register driver of their band. A gate's own group is noted as its parent,
# since the gate driver of a band can delay all its gates at once. Each group also notes
# its clock.
proc clock_group {net} {
    global group_of parent_of clock_of
    set name [$net getName]
    if {[info exists group_of($name)]} { return $group_of($name) }
    set group ""
    if {[regexp {^(clk|apb)_(leaf|gate)[0-3]?$} $name -> root kind]} {
        set group ${name}_buffer/A
        set clock_of($group) [expr {$root eq "clk" ? "clk" : "apb_pclk"}]
        if {$kind eq "gate"} { set parent_of($group) "" }
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                set parent [clock_group [[$inst findITerm CLK] getNet]]
                if {$parent ne ""} {
                    set group [$inst getName]/CLK
                    set parent_of($group) $parent
                    set clock_of($group) $clock_of($parent)
                }
            } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
                set group [clock_group [[$inst findITerm A] getNet]]
            }
        }
    }
    set group_of($name) $group
    return $group
}

# Measure the mean arrival of each group of the top's registers of a clock, and of clk at
# each slice pin
proc measure_groups {clock scene} {
    global group_of parent_of clock_of
    array unset group_of
    array unset parent_of
    array unset clock_of
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [is_clock_gate $inst]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set group [clock_group [$clock_pin getNet]]
        if {$group eq "" || $clock_of($group) ne $clock} continue
        dict lappend times $group [rise_arrival $clock [$inst getName]/CLK $scene]
    }
    set groups {}
    dict for {group values} $times {
        dict set groups $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    set slices {}
    if {$clock eq "clk"} {
        for {set index 0} {$index < 8} {incr index} {
            dict set slices clk_slice${index}_buffer/A [rise_arrival clk u_slice$index/clk $scene]
        }
    }
    list $groups $slices
}

# Measure the clock at both levels: the top's registers, the slice pins, and the slices'
# registers as the pins plus the earliest and latest arrival of the view at the pin's slew
proc clock_levels {scene lib} {
    lassign [measure_groups clk $scene] groups slices
    set early [tcl::mathfunc::min {*}[lmap {group value} $groups { lindex $value 1 }]]
    set late [tcl::mathfunc::max {*}[lmap {group value} $groups { lindex $value 2 }]]
    set sum 0.0
    set count 0
    dict for {group value} $groups {
        set sum [expr {$sum + [lindex $value 0] * [lindex $value 3]}]
        incr count [lindex $value 3]
    }
    set earliest [view_table $lib min]
    set latest [view_table $lib max]
    set inner_early 1e9
    set inner_late -1e9
    set slews {}
    for {set index 0} {$index < 8} {incr index} {
        set pin u_slice$index/clk
        set slew [get_property [get_pins $pin] slew_max]
        lappend slews $slew
        set arrival [dict get $slices clk_slice${index}_buffer/A]
        set inner_early [expr {min($inner_early, $arrival + [table_at $earliest $slew])}]
        set inner_late [expr {max($inner_late, $arrival + [table_at $latest $slew])}]
    }
    set pins [dict values $slices]
    dict create \
        registers $count \
        register_mean_ps [format %.1f [expr {$sum / $count}]] \
        register_min_ps [format %.1f $early] \
        register_max_ps [format %.1f $late] \
        register_skew_ps [format %.1f [expr {$late - $early}]] \
        slice_pin_min_ps [format %.1f [tcl::mathfunc::min {*}$pins]] \
        slice_pin_max_ps [format %.1f [tcl::mathfunc::max {*}$pins]] \
        slice_pin_slew_max_ps [format %.1f [tcl::mathfunc::max {*}$slews]] \
        slice_register_min_ps [format %.1f $inner_early] \
        slice_register_max_ps [format %.1f $inner_late] \
        level_skew_ps [format %.1f [expr {max($late, $inner_late) - min($early, $inner_early)}]]
}

# Write the paths, the limits and a summary of a stage
proc report_stage {stage} {
    global report_dir slice_lib_slow slice_lib_fast
    set block [ord::get_db_block]
    report_checks -path_delay max -scene ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} > $report_dir/${stage}_setup_paths.rpt
    report_checks -path_delay min -scene ff -group_path_count 20 -format full_clock_expanded \
        > $report_dir/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

    set figures {}
    foreach scene {ss ff} {
        foreach side {max min} label {setup hold} {
            dict set figures ${label}_wns_${scene}_ps [format %.1f [worst_slack -$side -scene $scene]]
            dict set figures ${label}_tns_${scene}_ps [format %.1f [total_negative_slack -$side -scene $scene]]
        }
    }
    foreach scene {ss ff} lib [list $slice_lib_slow $slice_lib_fast] {
        dict for {key value} [clock_levels $scene $lib] {
            dict set figures clock_${scene}_$key $value
        }
    }

    set own_cells 0
    set own_area 0.0
    set clock_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr own_cells
        set own_area [expr {$own_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
        if {[regexp {^(clk_|clkbuf_)} [$inst getName]]} { incr clock_cells }
    }
    dict set figures own_cells $own_cells
    dict set figures own_cell_area_um2 [format %.1f $own_area]
    dict set figures clock_cells $clock_cells

    set summary [open $report_dir/${stage}_summary.txt w]
    dict for {label value} $figures {
        puts $summary "$label $value"
        puts "$label $value"
    }
    close $summary
    return $figures
}
