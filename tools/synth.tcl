# Synthesis of one level

# Read the KEY=VALUE words: top, out, sdc and rtl, and optionally blackbox,
# lib, parameters and resets, each a list in one word, and threads
array set option {blackbox {} lib {} parameters {} resets rst_n threads 4}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: '$word' is not KEY=VALUE"
    }
    set option($key) $value
}
foreach key {top out sdc rtl} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/platform.tcl
file mkdir $option(out)
set_thread_count $option(threads)

# Read the slow corner, and views of black boxes after the macros
read_liberty -dont_use $dont_use_synthesis {*}[corner_libs SS $synthesis_vt_flavours] {*}$option(lib)
read_lef $tech_lef {*}$cell_lefs $sram_lef

# Estimate wires as the flow does at placement
set_wire_rc -signal -layers {M2 M3}

# Keep every register under its RTL name. The sign-off register check pairs
# them by name, and the polarity must stay for the scan swap and equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $option(resets)

# Tie constants per port and leave port buffers to the flow
set_tie_cells -per_port -high $tie_high -low $tie_low
set_port_buffer -none

# Read the sources
set read_options [list -top $option(top) -ignore_assertions]
foreach module $option(blackbox) {
    lappend read_options -blackbox $module
}
foreach parameter $option(parameters) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$option(rtl)

read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $option(out)/stages

# Write the netlist and the figures
write_netlist $option(out)/$option(top).v
write_register_record $option(out)/registers.tsv
report_results > $option(out)/results.rpt
report_cell_usage > $option(out)/cells.rpt
report_checks -path_count 20 > $option(out)/timing.rpt
report_results
