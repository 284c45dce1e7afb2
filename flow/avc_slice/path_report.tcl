# Slice read-modify-write, walk and fill paths

source [file dirname [info script]]/settings.tcl

# Time the routed slice at the slow corner on extracted wires
open_stage 10_final SS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Path classes of the read-modify-write cycles, the walk and the fill
set srams [get_cells -filter "ref_name == $sram_master"]
set row_registers [get_cells -filter "is_sequential == 1" u_lookup.*_row*]
set rmw_registers [get_cells -filter "is_sequential == 1" u_rmw.*]
set walk_registers [get_cells -filter "is_sequential == 1" u_walk.*]
set merge_registers [get_cells -filter "is_sequential == 1" u_merge.*]
set classes [list \
    "SRAM read to the registered row copy" [list -from $srams -to $row_registers] \
    "row copy through the update to the SRAM pins" [list -from $row_registers -to $srams] \
    "any register to the SRAM pins" [list -to $srams] \
    "read-modify-write registers to any endpoint" [list -from $rmw_registers] \
    "walk registers to any endpoint" [list -from $walk_registers] \
    "any startpoint to the walk registers" [list -to $walk_registers] \
    "fill ports to any register" [list -from [get_ports fill_*]] \
    "merge buffer to the read-modify-write registers" [list -from $merge_registers -to $rmw_registers]]

set report $report_dir/rmw_walk_fill_paths.rpt
file delete $report
report_line $report "Read-modify-write, walk and fill paths of the routed slice, func at SS, extracted wires"
report_line $report [format "%-50s %9s %9s  %s" class "slack ps" "arrival" "startpoint to endpoint"]
set details {}
foreach {class selection} $classes {
    with_output_to_variable text {
        report_checks -path_delay max {*}$selection -format full_clock_expanded -digits 1
    }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
        ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival] ||
        ![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no timed path for the class: $class\n$text"
    }
    report_line $report [format "%-50s %9.1f %9.1f  %s to %s" $class $slack $arrival $start $end]
    append details "\n$class\n$text"
}
set channel [open $report a]
puts $channel $details
close $channel
