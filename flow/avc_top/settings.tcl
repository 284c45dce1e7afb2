# avc_top layout settings

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_dir]]
source $project_root/flow/common/platform.tcl
source $project_root/flow/common/stage.tcl

set design_name avc_top
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "$project_root/build/avc_top"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set netlist $build_dir/synth/$design_name.v
set sdc_func $project_root/constraints/avc_top_func.sdc
set slice_lef $::env(SLICE_LEF)
set slice_lib_slow $::env(SLICE_LIB_SLOW)
set_thread_count $::env(THREADS)

# Floorplan
# The spine carries every top signal on M1 to M7 between the slice columns. At its centre
# about 1,400 wires cross a horizontal cut: the 576-bit pass-through, the request and
# response lanes of four slices, the fill return and the shootdown broadcast. M5 and M7
# give 36 vertical tracks a micrometre, of which 60% are usable beside the grid and the
# spine's own cells, so the wires need 64 um; 70 um leaves room for the register rows.
set spine_width 70.0
set channel_max 12.0
set edge_strip 4.0
# The core, and with it the grid, stops this far short of the north and south edges, so that
# the bus pins there find every track free
set edge_keepout 1.08
# Die width step: sites (0.054), M1/M3 (0.036) and M5 (0.048) tracks all divide it
set width_step 0.432
# Slice rows start on the M4 (0.048) and M6 (0.064) track grid, so their pins lie on tracks
set pair_step 0.192
# Rows keep this far from the slices, for access to their pins
set spine_margin 2.0
set tap_distance 25

# Pass-through register rows
set pass_shares {pass_south 0.27 pass_north 0.73}
set pass_fill 0.45

# Pins
set pin_margin 0.5
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Routing layers, the specification's M1 to M7; M1 carries only cell pins
set min_routing_layer M2
set max_routing_layer M7

# Power grid and bumps
set bump_pitch 40.0
set pad_size 16.0
# Power of one slice for the drop estimate: three SRAMs at 4 mW and about 14 mW of logic,
# scaled from the top's own cells; an estimate until the slice reports its own
set slice_power 0.026
set supply_slow 0.63

# Placement
set placement_density 0.6
set placement_seed 1

# Read the views, then the netlist or an earlier stage
proc load_stage {stage} {
    global netlist design_name slice_lef slice_lib_slow min_routing_layer max_routing_layer
    read_views SS
    read_lef $slice_lef
    read_liberty $slice_lib_slow
    if {$stage eq "netlist"} {
        read_verilog $netlist
        link_design $design_name
        load_constraints
    } else {
        read_db $::build_dir/$stage.odb
        load_constraints
        set_routing_layers -signal $min_routing_layer-$max_routing_layer
    }
}

# Read the functional constraints and the wire estimates. The scan enable stays free in the
# flow, so that repair also sees the enable tree and the shift paths. Wires are estimated on
# M4 and M5, since most of the top's nets are long spine nets on the upper layers.
proc load_constraints {} {
    global sdc_func platform_dir dont_use_layout
    read_sdc $sdc_func
    unset_case_analysis [get_ports scan_en]
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M4 M5}
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_layout
}

proc microns {value} { ord::microns_to_dbu $value }
proc dbu_to_um {value} { ord::dbu_to_microns $value }
