# Slice scan chains, stitched by location

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/scan.tcl

open_stage 4_global_place SS
check_macros

set report $report_dir/scan_chains.rpt
file delete $report
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_not_last $report

# Legalize, so that the check of this stage sees rows and keep-outs as placed
detailed_placement
check_placement
check_supplies

# Check that each mode times every endpoint of the stitched slice. The first
# set_mode drops the functional constraints before the shift ones are read.
load_timing $sdc_func
check_constrained
set_mode shift
read_constraints $sdc_shift
check_constrained

save_stage 5_scan_stitch 1
