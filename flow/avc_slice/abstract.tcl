# Slice abstract for the top's floorplan

source [file dirname [info script]]/settings.tcl

open_stage 10_final SS

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
