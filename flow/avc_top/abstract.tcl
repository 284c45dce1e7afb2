# avc_top abstract for the level above: pins, blockages and the outline of the routed top

source [file dirname [info script]]/settings.tcl

read_views SS
read_lef $slice_lef
read_liberty $slice_lib_slow
read_db $build_dir/final/$design_name.odb

set views_dir $build_dir/views
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
