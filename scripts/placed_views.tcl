# Netlist, DEF and estimated parasitics of a placed level

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/platform.tcl

set database $::env(PLACED_DB)
set out_dir $::env(PLACED_OUT)
set_thread_count $::env(TIMING_THREADS)
if {![file isfile $database]} {
    error "missing placed database $database"
}
# The wire values of setRC.tcl are in the units of the cells' Liberty
foreach lib [corner_libs SS] {
    read_liberty $lib
}
puts "placed views: reading $database"
read_db $database

# Estimate wires as the level's own flow does: the slice on M2 and M3, the top, whose
# nets are mostly long spine nets, on M4 and M5, clocks on M5 at both
source $platform_dir/setRC.tcl
set signal_layers [expr {[[ord::get_db_block] getName] eq "avc_slice" ? {M2 M3} : {M4 M5}}]
set_wire_rc -signal -layers $signal_layers
set_wire_rc -clock -layer M5

# Write the files where the sign-off run keeps its own, one parasitics file a corner.
# The estimate has one set of layer values, so both corners get the same file.
file mkdir $out_dir/layout $out_dir/parasitics
foreach corner {SS FF} {
    estimate_parasitics -placement -spef_file $out_dir/parasitics/$corner.spef
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/layout/final.v
write_def $out_dir/layout/final.def
puts "placed views: wrote $out_dir/layout/final.v, final.def and parasitics/SS.spef, FF.spef"
