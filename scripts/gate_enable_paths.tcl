# Enable paths of the slice's clock gates

source [file dirname [file normalize [info script]]]/flat_design.tcl

open_raw_report
set corner [required_env FLAT_CORNER]
set netlist [required_file [required_env GATE_NETLIST]]
set spef [required_file [required_env GATE_SPEF]]
set sdc [required_file $project_root/constraints/avc_slice_func.sdc]
set_thread_count [required_env TIMING_THREADS]
emit session func $corner

# Read the routed slice with its parasitics and constraints
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $netlist
link_design avc_slice
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
emit read $netlist $spef

# Report the setup path into each memory gate's enable, beside the path into the macro's ce_in
set report [file rootname $raw_file].paths
file delete $report
foreach memory {u_tag_ram u_data_ram0 u_data_ram1} {
    set enable [get_pins -quiet $memory.u_clock_gate.u_icg/ENA]
    set chip_enable [get_pins -quiet $memory.u_macro/ce_in]
    if {[llength $enable] != 1 || [llength $chip_enable] != 1} {
        error "no clock gate enable or ce_in found for $memory"
    }
    set gate_path [worst_path -path_delay max -to $enable]
    set register_path [worst_path -path_delay max -from [all_registers -clock_pins] -to $enable]
    set ce_path [worst_path -path_delay max -to $chip_enable]
    if {$gate_path eq "" || $register_path eq "" || $ce_path eq ""} {
        error "no timed path into the clock gate or ce_in of $memory"
    }
    emit memory $memory gate_enable {*}[path_fields $gate_path]
    emit memory $memory gate_enable_from_registers {*}[path_fields $register_path]
    emit memory $memory ce_in {*}[path_fields $ce_path]
    report_checks -path_delay max -to $enable -format full_clock_expanded -digits 1 >> $report
    report_checks -path_delay max -from [all_registers -clock_pins] -to $enable -format full_clock_expanded -digits 1 >> $report
}

# Report the worst enable path of every other clock gate
foreach pin [get_pins *u_icg/ENA] {
    set name [get_full_name $pin]
    if {[string match *u_clock_gate* $name]} continue
    set path [worst_path -path_delay max -to $pin]
    if {$path eq ""} {
        error "no timed path into $name"
    }
    record gate $name {*}[path_fields $path]
}
close_raw_report
