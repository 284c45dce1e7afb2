# avc_top global routing and repair

source [file dirname [info script]]/settings.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
load_corners 8_cts

# Route globally, M2 to M7, and stop on any overflow
proc route_globally {report} {
    with_output_to_variable text { global_route -verbose -congestion_report_file $report }
    puts $text
    if {![regexp {Total +[0-9]+ +[0-9]+ +([0-9.]+)% +([0-9]+) / +([0-9]+) / +([0-9]+)} $text -> usage - - overflow]} {
        error "no congestion figures from global routing"
    }
    if {$overflow > 0} {
        error "global routing leaves $overflow overflowed edges, see $report"
    }
    list $usage $overflow
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
lassign [route_globally $report_dir/congestion.rpt] usage overflow
puts "global route: $usage% of the resources in use, $overflow overflowed edges"

# Repair setup and hold on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# Check antennas on the routes
# The kit's technology LEF has no antenna rules, and the slice abstract states no gate or
# diffusion areas, so the check can only count nothing. It stops the flow on any violation.
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations after global routing"
}

save_stage 9_global_route
write_guides $build_dir/9_global_route.guide

# Write the reports
report_stage global_route
set summary [open $report_dir/global_route_summary.txt a]
puts $summary "route_usage_pct $usage"
puts $summary "route_overflow $overflow"
puts $summary "antenna_violations $antennas"
close $summary
