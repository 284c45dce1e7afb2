# Slice final database, DEF and netlist

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/report.tcl

open_stage 9_detail_route $repair_corners
load_tree_timing $sdc_func

# Check placement, wiring, routing rules and supplies once more
check_placement
set faults [check_routed_wiring]
set drc_report $report_dir/final_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
    error "the router's check wrote no report"
}
set channel [open $drc_report]
set text [read $channel]
close $channel
set markers [regexp -all -line {^\s*violation type:} $text]
if {!$markers && [string trim $text] ne ""} {
    error "no marker count in $drc_report"
}
puts "Final: $faults wiring faults, $markers routing rule markers"
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {$faults || $markers} {
    error "the routed slice has $faults wiring faults and $markers routing rule markers"
}

# Write the layout for sign-off and the views, then time it
set final_dir $build_dir/final
file mkdir $final_dir
write_db $build_dir/10_final.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells $physical_cells $final_dir/$design_name.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_placed_design $report_dir final
report_clock_tree $report_dir final
