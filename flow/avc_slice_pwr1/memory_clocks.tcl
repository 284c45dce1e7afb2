# Gated slice memory clocks on the routed wires

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/report.tcl
source $project_root/flow/avc_slice_pwr1/clock_report.tcl

open_stage 10_final $repair_corners
load_tree_timing $sdc_func
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

report_memory_clocks $report_dir final
