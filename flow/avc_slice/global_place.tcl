# Slice global placement

source [file dirname [info script]]/settings.tcl

open_stage 3_scan_swap SS
load_timing $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

save_stage 4_global_place
