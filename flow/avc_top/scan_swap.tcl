# avc_top scan flop swap

source [file dirname [info script]]/settings.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop that has a scan twin
# The reset synchronizers (DFFASRHQN) stay as they are, since no scan flop has an
# asynchronous reset. SE joins scan_en now, SI is stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin_name [scan_twin_name [[$inst getMaster] getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops now scan flops"

# Join the new cells to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage 2_scan_swap
