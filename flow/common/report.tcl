# Layout reports

# Write the worst paths and a summary of timing, area and cells
proc report_placed_design {dir stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    file mkdir $dir

    # Worst setup paths, each with its logic
    set paths $dir/${stage}_worst_paths.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

    # Summarize the failing endpoints by where their paths start and end
    set failing $dir/${stage}_failing_paths.rpt
    file delete $failing
    set groups {}
    set rows {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set slack [expr {[$end slack] * 1e12}]
        set from [get_full_name [$end startpoint]]
        set to [get_full_name [$end pin]]
        set levels [expr {[llength [[$end path] pins]] / 2 - 1}]
        lappend rows [format "%8.1f %4d  %s -> %s" $slack $levels $from $to]
        set key "[path_group_name $from] -> [path_group_name $to]"
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slack]
        }
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    }
    report_line $failing "Failing endpoints by start and end register group"
    report_line $failing [format "%8s %6s  %s" "worst_ps" "ends" "group"]
    foreach key [lsort -command [list compare_group $groups] [dict keys $groups]] {
        lassign [dict get $groups $key] count worst
        report_line $failing [format "%8.1f %6d  %s" $worst $count $key]
    }
    report_line $failing "\nFailing endpoints, worst first (slack in ps, logic levels)"
    foreach row $rows {
        report_line $failing $row
    }

    # Count cells and area by kind
    set cells 0
    set cell_area 0.0
    set taps 0
    set tap_area 0.0
    set macros 0
    set macro_area 0.0
    set fill 0
    set fill_area 0.0
    set buffers 0
    set scan_flops 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            incr fill
            set fill_area [expr {$fill_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match BUF* [$master getName]]} {
                incr buffers
            }
            if {[$inst findITerm SI] ne "NULL"} {
                incr scan_flops
            }
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set die [$block getDieArea]

    set summary $dir/${stage}_summary.rpt
    file delete $summary
    report_line $summary [format "stage                %s" $stage]
    report_line $summary [format "outline_um           %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    report_line $summary [format "setup_wns_ps         %.1f" [worst_slack -max]]
    report_line $summary [format "setup_tns_ps         %.1f" [total_negative_slack -max]]
    report_line $summary [format "hold_wns_ps          %.1f" [worst_slack -min]]
    report_line $summary [format "hold_tns_ps          %.1f" [total_negative_slack -min]]
    set corners [lmap scene [sta::scenes] { $scene name }]
    if {[llength $corners] > 1} {
        foreach corner $corners {
            report_line $summary [format "setup_wns_%s_ps      %.1f" $corner [worst_slack -max -corner $corner]]
            report_line $summary [format "setup_tns_%s_ps      %.1f" $corner [total_negative_slack -max -corner $corner]]
            report_line $summary [format "hold_wns_%s_ps       %.1f" $corner [worst_slack -min -corner $corner]]
            report_line $summary [format "hold_tns_%s_ps       %.1f" $corner [total_negative_slack -min -corner $corner]]
        }
    }
    report_line $summary [format "std_cells            %d" $cells]
    report_line $summary [format "std_cell_area_um2    %.1f" $cell_area]
    report_line $summary [format "buffers              %d" $buffers]
    report_line $summary [format "scan_flops           %d" $scan_flops]
    report_line $summary [format "slvt_cells_pct       %.2f" [expr {100.0 * $slvt / $cells}]]
    report_line $summary [format "taps                 %d" $taps]
    report_line $summary [format "tap_area_um2         %.1f" $tap_area]
    report_line $summary [format "fill_cells           %d" $fill]
    report_line $summary [format "fill_area_um2        %.1f" $fill_area]
    report_line $summary [format "macros               %d" $macros]
    report_line $summary [format "macro_area_um2       %.1f" $macro_area]
    report_line $summary [format "core_area_um2        %.1f" $core_area]
    report_line $summary [format "utilization_pct      %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

    # Design rule limits, with a line where nothing breaks them
    set limits $dir/${stage}_limits.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
    if {[file size $limits] == 0} {
        report_line $limits "No slew, capacitance or fanout violations at $stage."
    }
}

# A register or port name without its bit and cell suffix
proc path_group_name {name} {
    regsub {(\[[0-9]+\])*(\$[^/]*)?(/[A-Za-z0-9_]+)?$} $name {} base
    regsub -all {\[[0-9]+\]} $base {[*]} base
    return $base
}

proc compare_group {groups a b} {
    expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}
}

# Write the clock tree's latency and skew at each corner
proc report_clock_tree {dir stage} {
    set file $dir/${stage}_clock.rpt
    file delete $file
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr buffers
        }
    }
    report_line $file "Clock tree cells: $buffers"
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_line $file [format "mean register clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
    report_clock_latency -digits 1 >> $file
    report_clock_skew -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    set channel [open $file]
    puts [read $channel]
    close $channel
}
