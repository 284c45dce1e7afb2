# avc_top detailed placement and repair

source [file dirname [info script]]/settings.tcl
load_stage 6_global_place
set block [ord::get_db_block]

# Repair slew, load and fanout
# This also builds the scan enable tree, which reaches every scan flop of the top.
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

save_stage 7_place 1

# Write the timing reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/hold_paths.rpt
report_path_causes -format tsv -file $report_dir/failing_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Collect the figures at placement
set figures {}
foreach {label side} {setup max hold min} {
    dict set figures ${label}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    dict set figures ${label}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
foreach clock {clk apb_pclk} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "no setup path in the group of $clock" }
    dict set figures setup_wns_${clock}_ps [format %.1f [get_property [lindex $paths 0] slack]]
}

# Route globally to see whether the spine and the channels have room, and time on those routes
# The database was saved above, so nothing of this stays.
with_output_to_variable text { global_route -verbose -congestion_report_file $report_dir/congestion.rpt }
puts $text
if {![regexp {Total +[0-9]+ +[0-9]+ +([0-9.]+)% +([0-9]+) / +([0-9]+) / +([0-9]+)} $text -> route_usage - - overflow]} {
    error "no congestion figures from global routing"
}
estimate_parasitics -global_routing
dict set figures setup_wns_global_route_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set figures route_usage_pct $route_usage
dict set figures route_overflow $overflow
report_checks -path_delay max -group_path_count 5 > $report_dir/setup_paths_routed.rpt

# Estimate the static drop from the bump pads
# The platform gives M8 and M9 no resistance, which stops the analysis; they take the
# extraction rules' values here, after all timing, so that no estimate of wires sees them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach index {0 1 2 3 4 5 6 7} {
    set_pdnsim_inst_power -inst u_slice$index -power $slice_power
}
set drops {}
foreach net {VDD VSS} {
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc -voltage_file $report_dir/ir_$net.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop: *([0-9.eE+-]+)} $text -> drop]} {
        error "no drop figure for $net"
    }
    dict set drops $net [expr {100.0 * $drop / $supply_slow}]
}

# Write the summary
# The top's own cells leave out the slices and the physical cells (taps and end caps).
set own_cells 0
set own_area 0.0
set registers 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr own_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
    set own_area [expr {$own_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr registers }
}
set spine_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spine_area [expr {$spine_area + [dbu_to_um [$box dx]] * [dbu_to_um [$box dy]]}]
}
set die [$block getDieArea]
set summary [open $report_dir/place_summary.txt w]
foreach {label value} [list {*}$figures \
    own_cells $own_cells \
    own_registers $registers \
    slvt_share_pct [format %.1f [expr {100.0 * $slvt_cells / $own_cells}]] \
    own_cell_area_um2 [format %.1f $own_area] \
    spine_utilization_pct [format %.1f [expr {100.0 * $own_area / $spine_area}]] \
    die_width_um [format %.3f [dbu_to_um [$die dx]]] \
    die_height_um [format %.3f [dbu_to_um [$die dy]]] \
    die_area_um2 [format %.1f [expr {[dbu_to_um [$die dx]] * [dbu_to_um [$die dy]]}]] \
    ir_drop_vdd_pct [format %.2f [dict get $drops VDD]] \
    ir_drop_vss_pct [format %.2f [dict get $drops VSS]]] {
    puts $summary "$label $value"
    puts "$label $value"
}
close $summary
