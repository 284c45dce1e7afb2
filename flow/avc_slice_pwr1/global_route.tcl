# Global route of the gated slice: release 1.0's stage with this flow's settings

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/report.tcl

open_stage 7_cts $repair_corners
load_tree_timing $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route, and fail on more overflow than the settings allow
set congestion $report_dir/global_route_congestion.rpt
route_globally $congestion $routing_rounds $routing_overflow_allowed

# Repair setup and hold on the routed wires, then route again for the guides
# of the detailed route
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
route_globally $report_dir/global_route_congestion_repaired.rpt $routing_rounds $routing_overflow_allowed

# Check antennas on the global routes
estimate_parasitics -global_routing
set antennas [check_antennas -report_file $report_dir/global_route_antennas.rpt]
puts "Global route: $antennas antenna violations"

report_placed_design $report_dir global_route
report_clock_tree $report_dir global_route

save_stage 8_global_route
