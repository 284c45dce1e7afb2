# Slice placement and repair

source [file dirname [info script]]/settings.tcl

open_stage 5_scan_stitch SS
load_timing $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Buffer the ports, as the top drives and loads them
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Place again around the chains and port buffers, then repair at SS
global_placement -timing_driven -incremental -density $placement_density -random_seed $placement_seed
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Connect the supplies of the new buffers
global_connect
check_supplies

estimate_parasitics -placement
source $project_root/flow/common/report.tcl
report_placed_design $report_dir place

save_stage 6_place 1
