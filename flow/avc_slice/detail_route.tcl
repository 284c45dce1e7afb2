# Slice fill and detailed route

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/report.tcl

open_stage 8_global_route $repair_corners
load_tree_timing $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Fill the rows before the detailed route, because decap cells placed after
# it can break spacing to the wires. Fill moves no cell, so the guides of the
# global route stay.
filler_placement $fill_cells
check_placement
global_connect

# Route in detail
detailed_route -output_drc $report_dir/detail_route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set faults [check_routed_wiring]
puts "Detailed route: $faults wiring faults"

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_placed_design $report_dir detail_route
report_clock_tree $report_dir detail_route

save_stage 9_detail_route
