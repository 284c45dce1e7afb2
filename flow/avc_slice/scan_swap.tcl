# Slice scan flop swap

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/scan.tcl

open_stage 2_pdn SS

set report $report_dir/scan_swap.rpt
file delete $report
swap_scan_flops $scan_enable_port $report

# Connect the supplies of the new cells
global_connect

save_stage 3_scan_swap
