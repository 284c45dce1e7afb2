# avc_top release 1.3 ECO: repair of what the change broke

source [file dirname [info script]]/settings.tcl
source $flow_dir/eco.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
load_corners 4_route

# Repair setup and hold on the extracted routes as the top's own routing stage does,
# routing again where cells change
set routed_hold_margin 2
unset_dont_use [get_lib_cells $hold_cells]
repair_timing_routed -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set_dont_use [get_lib_cells $hold_cells]

with_output_to_variable text {
    detailed_route -check_only -output_drc $report_dir/fix1_repair_drc_check.rpt -verbose 1
}
puts $text
if {![regexp {Number of violations = ([0-9]+)} $text -> violations]} {
    error "no violation count from the router's check"
}
puts "fix1 repair: $violations violations left"
if {$violations > 0} {
    error "$violations routing violations, see $report_dir/fix1_repair_drc_check.rpt"
}

save_stage 5_repair
