# avc_top parasitics for the hand-off: the top's routed wires extracted and written
# as SPEF. Each slice is an instance here; its own wires are in the slice's SPEF.

source [file dirname [info script]]/settings.tcl

read_views SS
read_lef $slice_lef
read_liberty $slice_lib_slow
read_db $build_dir/final/$design_name.odb

# Resistance and capacitance of every routed net, with the couplings to its neighbours
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set views_dir $build_dir/views
file mkdir $views_dir
write_spef $views_dir/$design_name.spef
