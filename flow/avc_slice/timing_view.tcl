# Slice timing view of one corner

source [file dirname [info script]]/settings.tcl

# Load one corner alone. With several, every view gets the slow corner's
# clock to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
open_stage 10_final $corner

# Read the constraints without the port drivers. A driver on the clock port
# would count into every arc of the view, and the top drives the ports itself.
set views_dir $build_dir/views
file mkdir $views_dir
set channel [open $sdc_func]
set text [read $channel]
close $channel
set undriven $views_dir/${design_name}_func_undriven.sdc
set channel [open $undriven w]
puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel
# Time the extracted wires, with the port budgets counted from the
# registers' mean clock arrival
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

set suffix [string tolower $corner]
write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name $views_dir/${design_name}_$suffix.lib
