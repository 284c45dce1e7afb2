# avc_top detailed routing

source [file dirname [info script]]/settings.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
load_corners 9_global_route
read_guides $build_dir/9_global_route.guide

# Route in detail on the guides
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Repair setup and hold on the extracted routes, routing again where cells change
# Hold is aimed a little past zero, since the final extraction still moves short input paths.
set routed_hold_margin 2
unset_dont_use [get_lib_cells $hold_cells]
repair_timing_routed -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set_dont_use [get_lib_cells $hold_cells]

# Count what the router left, and stop on any
with_output_to_variable text {
    detailed_route -check_only -output_drc $report_dir/route_drc_check.rpt -verbose 1
}
puts $text
if {![regexp {Number of violations = ([0-9]+)} $text -> violations]} {
    error "no violation count from the router's check"
}
puts "detailed route: $violations violations left"
if {$violations > 0} {
    error "$violations routing violations, see $report_dir/route_drc_check.rpt"
}

save_stage 10_detail_route

# Write the reports
set summary [open $report_dir/detail_route_summary.txt w]
puts $summary "route_violations $violations"
close $summary
