# Slice floorplan

source [file dirname [info script]]/settings.tcl

read_views SS
read_verilog $netlist
link_design $design_name

file mkdir $report_dir
set report $report_dir/floorplan.rpt
file delete $report
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site NULL
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the cell, scan and macro areas of the netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin_name [scan_twin_name [$master getName]]
    if {$twin_name ne ""} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "the scan twin $twin_name of [$inst getName] is not in the views"
        }
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
        incr flop_count
    }
}

# Find the SRAMs by their wrapper's instance name
set sram_insts {}
foreach name $sram_order {
    set found {}
    foreach inst $srams {
        if {[string match "$name\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $sram_master under $name, found [llength $found]"
    }
    lappend sram_insts [lindex $found 0]
}
if {[llength $srams] != [llength $sram_order]} {
    error "the netlist holds [llength $srams] $sram_master macros, the floorplan places [llength $sram_order]"
}
set sram_master_db [[lindex $sram_insts 0] getMaster]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]

# Size the core at the target utilization. Taps depend on the outline, so
# the estimate is made twice.
set tap [$db findMaster $tap_master]
set tap_area [master_area $tap]
set logic_area [expr {($cell_area + $scan_area) * (1 + $placement_growth)}]
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($logic_area + $tap_estimate + $macro_area) / $target_utilization}]
    set width [expr {sqrt($core_area / $aspect_ratio)}]
    set height [expr {$width * $aspect_ratio}]
    set rows [expr {$height / $row_height}]
    set tap_estimate [expr {$rows * (2 + $width / $tap_distance) * $tap_area}]
}

# Snap the outline to the site and track grids, and keep room for the SRAM
# column with its row halo above and below
set width_step 0.432
set height_step 2.16
set least_height [expr {$sram_height + 2 * $sram_row_halo_y + 2 * $height_step}]
set height [expr {max($height, $least_height)}]
set width [expr {ceil($width / $width_step - 1e-9) * $width_step}]
set height [expr {ceil($height / $height_step - 1e-9) * $height_step}]
set final_utilization [expr {($logic_area + $tap_estimate + $macro_area) / ($width * $height)}]
set core_width $width
set core_height $height
set width [expr {$core_width + 2 * $core_margin_x}]
set height [expr {$core_height + 2 * $core_margin_y}]

report_line $report "Outline derivation"
report_line $report [format "  standard cells after synthesis  %9.1f um2 (%d instances)" $cell_area [expr {[llength [$block getInsts]] - [llength $srams]}]]
report_line $report [format "  scan twins of %5d flops        %9.1f um2" $flop_count $scan_area]
report_line $report [format "  placement growth %4.1f%%          %9.1f um2" [expr {100 * $placement_growth}] [expr {$logic_area - $cell_area - $scan_area}]]
report_line $report [format "  taps (estimate)                 %9.1f um2" $tap_estimate]
report_line $report [format "  SRAM macros (%d)                 %9.1f um2" [llength $srams] $macro_area]
report_line $report [format "  core at %.0f%% utilization        %9.1f um2" [expr {100 * $target_utilization}] $core_area]
report_line $report [format "  core %.3f x %.3f um (height over width %.2f, snapped to %.3f and %.2f um)" $core_width $core_height [expr {$core_height / $core_width}] $width_step $height_step]
report_line $report [format "  outline %.3f x %.3f um with margins of %.3f and %.3f um" $width $height $core_margin_x $core_margin_y]
report_line $report [format "  utilization expected when placed %.1f%%" [expr {100 * $final_utilization}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAMs west to east, each with a keep-out in front of its pins
set sram_y [expr {floor(($height - $sram_height) / 2 / $height_step) * $height_step}]
set x $core_margin_x
set keepouts {}
report_line $report "SRAMs, west to east"
foreach name $sram_order inst $sram_insts {
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $sram_orientation
    $inst setPlacementStatus LOCKED
    set pin_edge [expr {$x + $sram_width}]
    set keepout_end [expr {ceil(($pin_edge + $sram_keepout) / $width_step) * $width_step}]
    lappend keepouts [list $pin_edge $sram_y $keepout_end [expr {$sram_y + $sram_height}]]
    report_line $report [format "  %-12s %s at (%.3f, %.3f), keep-out %.3f to %.3f um" $name [$inst getOrient] $x $sram_y $pin_edge $keepout_end]
    set x $keepout_end
}

# Collect the ports of each group, each bus from its highest bit down
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set ports [$bterm getName] $bterm
}
set ordered {}
set group_count 0
foreach {group members} $pin_groups {
    incr group_count
    foreach member $members {
        set bits {}
        foreach name [dict keys $ports] {
            if {$name eq $member} {
                lappend bits [list 0 $name]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $member]\\\[(\[0-9\]+)\\\]$" $name -> index]} {
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} {
            error "pin group $group names $member, which is no port"
        }
        foreach bit [lsort -integer -decreasing -index 0 $bits] {
            lappend ordered [list $group [lindex $bit 1]]
            set ports [dict remove $ports [lindex $bit 1]]
        }
    }
    lappend ordered [list gap {}]
}
if {[dict size $ports]} {
    error "ports in no pin group: [dict keys $ports]"
}
set ordered [lrange $ordered 0 end-1]

# Spread the pins over the east edge on M4 tracks, with a gap of four pitches
# between groups
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
set track_offset [expr {double([lindex $tracks 0]) / $dbu}]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set slots [expr {[llength $ordered] - ($group_count - 1) + 4 * ($group_count - 1)}]
set pin_pitch [expr {floor(($height - 2 * $pin_edge_margin) / $slots / $track_pitch) * $track_pitch}]
if {$pin_pitch < 2 * $track_pitch} {
    error [format "pin pitch %.3f um is under two tracks" $pin_pitch]
}
set y [expr {$height - $pin_edge_margin}]
set y [expr {floor(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
set previous ""
report_line $report [format "Pins on the east edge, %s, pitch %.3f um, north to south" $pin_layer $pin_pitch]
foreach entry $ordered {
    lassign $entry group name
    if {$group eq "gap"} {
        set y [expr {$y - 3 * $pin_pitch}]
        continue
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $width $y] -force_to_die_boundary
    if {$group ne $previous} {
        report_line $report [format "  %-10s from %-18s at y %.3f" $group $name $y]
        set previous $group
    }
    set y [expr {$y - $pin_pitch}]
}

# Cut the rows around the SRAMs and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x $sram_row_halo_x -halo_width_y $sram_row_halo_y

set tap_area_placed 0.0
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap_area_placed [expr {$tap_area_placed + [master_area [$inst getMaster]]}]
        incr tap_count
    }
}
report_line $report [format "Taps: %d placed, %.1f um2 (estimate %.1f um2)" $tap_count $tap_area_placed $tap_estimate]

# Block the free sites of each keep-out, row by row around its taps. The
# placer fills soft blockages with logic, and a hard one may not cover a
# fixed tap. Delete these blockages before hold repair behind the clock tree,
# so that the SRAMs' hold buffers can stand there.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set blockage_count 0
foreach keepout $keepouts {
    lassign [lmap value $keepout { expr {round($value * $dbu)} }] left bottom right top
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set start [expr {max($left, [$box xMin])}]
        set end [expr {min($right, [$box xMax])}]
        set taps [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
        foreach tap [lsort -integer -index 0 $taps] {
            lassign $tap tap_left tap_right
            if {$tap_right <= $start || $tap_left >= $end} {
                continue
            }
            if {$tap_left > $start} {
                lappend spans [list $start [$box yMin] $tap_left [$box yMax]]
            }
            set start [expr {max($start, $tap_right)}]
        }
        if {$end > $start} {
            lappend spans [list $start [$box yMin] $end [$box yMax]]
        }
    }

    # Join spans that continue one another upwards
    set joined {}
    foreach span [lsort -integer -index 1 [lsort -integer -index 0 $spans]] {
        lassign $span x0 y0 x1 y1
        set key "$x0 $x1"
        if {[dict exists $joined $key] && [lindex [dict get $joined $key] end 3] == $y0} {
            set column [dict get $joined $key]
            lset column end 3 $y1
            dict set joined $key $column
        } else {
            dict lappend joined $key $span
        }
    }
    foreach key [dict keys $joined] {
        foreach span [dict get $joined $key] {
            create_blockage -region [lmap value $span { expr {double($value) / $dbu} }]
            incr blockage_count
        }
    }
}
report_line $report "Keep-outs: $blockage_count hard placement blockages over the free sites in front of the SRAMs"

save_stage 1_floorplan
