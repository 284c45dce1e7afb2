# Slice parasitics for the hand-off: the routed wires extracted and written as SPEF

source [file dirname [info script]]/settings.tcl

open_stage 10_final SS

# Resistance and capacitance of every routed net, with the couplings to its neighbours
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set views_dir $build_dir/views
file mkdir $views_dir
write_spef $views_dir/$design_name.spef
