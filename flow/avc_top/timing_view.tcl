# avc_top timing view of one corner, for the level above

source [file dirname [info script]]/settings.tcl

# Load one corner alone, with the slice's view of that corner. With several
# corners loaded, every view gets the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
read_views $corner
read_lef $slice_lef
read_liberty $::env(SLICE_LIB_VIEW)
read_db $build_dir/final/$design_name.odb

# Read the functional constraints without the port drivers. A driver on a
# clock port would count into every arc of the view, and the level above
# drives the ports itself.
set views_dir $build_dir/views
file mkdir $views_dir
set channel [open $sdc_func]
set text [read $channel]
close $channel
set undriven $views_dir/${design_name}_func_undriven.sdc
set channel [open $undriven w]
puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel

# Time the extracted wires with the clock trees as built
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $undriven
set_propagated_clock [all_clocks]

set suffix [string tolower $corner]
write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name $views_dir/${design_name}_$suffix.lib
