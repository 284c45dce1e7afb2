# Slice scan chains, stitched by location

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/scan.tcl

open_stage 4_global_place SS

set report $report_dir/scan_chains.rpt
file delete $report
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_not_last $report

# Legalize, so that the check of this stage sees rows and keep-outs as placed
detailed_placement
check_placement

save_stage 5_scan_stitch 1
