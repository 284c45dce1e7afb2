# avc_top release 1.4: timing with the release 1.4 slice views

source [file dirname [info script]]/settings.tcl
source $flow_dir/eco.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
load_corners 0_start

# Time release 1.3's routed top on its extracted wires with the new slice views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set figures [report_stage fix2_before]
set setup_wns [dict get $figures setup_wns_ss_ps]
set hold_wns [dict get $figures hold_wns_ff_ps]

# Repair only what the new views broke, as release 1.1's repair stage does. Without a
# miss the database stays release 1.3's, so no cell or wire of the top changes.
set routed_hold_margin 2
if {$setup_wns < 0 || $hold_wns < $routed_hold_margin} {
    puts "fix2 repair: setup $setup_wns ps at SS, hold $hold_wns ps at FF, repairing"
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing_routed -hold_margin $routed_hold_margin \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
    set_dont_use [get_lib_cells $hold_cells]

    with_output_to_variable text {
        detailed_route -check_only -output_drc $report_dir/fix2_repair_drc_check.rpt -verbose 1
    }
    puts $text
    if {![regexp {Number of violations = ([0-9]+)} $text -> violations]} {
        error "no violation count from the router's check"
    }
    if {$violations > 0} {
        error "$violations routing violations, see $report_dir/fix2_repair_drc_check.rpt"
    }
    report_stage fix2_after
} else {
    puts "fix2 repair: setup $setup_wns ps at SS, hold $hold_wns ps at FF, nothing to repair"
}

save_stage 5_repair
