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
set slice_lib_fast [expr {[info exists ::env(SLICE_LIB_FAST)] ? $::env(SLICE_LIB_FAST) : ""}]
set slice_clock_report [expr {[info exists ::env(SLICE_CLOCK_REPORT)] ? $::env(SLICE_CLOCK_REPORT) : ""}]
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
# A pad is slotted into straps, since M9 may be at most 2 um wide. The power grid generator
# drops a strap closer than 2 um to the one beside it.
set pad_slots 6
set pad_slot_gap 2.0
# Power of one slice for the drop estimate: three SRAMs at 4 mW and about 14 mW of logic,
# scaled from the top's own cells; an estimate until the slice reports its own
set slice_power 0.026
set supply_slow 0.63

# Placement
set placement_density 0.6
set placement_seed 1

# Clock tree
# Trunk, leaves and delay cells are all of one flavour, so that their delays scale alike
# from the slow to the fast corner and a balance struck at one corner holds at the other.
set clock_flavour L
set clock_buffers [lmap size {4f 6f 8 12f 16f 24} { expr {"BUFx${size}_ASAP7_75t_$clock_flavour"} }]
set trunk_buffer BUFx12f_ASAP7_75t_$clock_flavour
set trunk_root_buffer BUFx16f_ASAP7_75t_$clock_flavour
set slice_clock_buffer BUFx24_ASAP7_75t_$clock_flavour
set clock_delay_buffer BUFx2_ASAP7_75t_$clock_flavour
set clock_max_skew 30
# A clock gate further than this from the centre of its registers is moved to them
set gate_distance 20.0
set clock_max_slew 50
# Groups of registers, and the slice pins, are balanced to within this much at the slow corner
set balance_tolerance 8
# A delay cell in front of a slice's clock buffer drives that one input and
# takes about 30 ps at SS, twice what one takes among the registers
set slice_delay_step 30.0
set balance_rounds 4

# Repair after the tree
# Hold is padded a little past zero at the fast corner, for the difference between the
# estimates and the extracted wires.
set setup_margin 10
set hold_margin 5
# Hold repair may also use the delay cells, which the common bar on weak cells keeps out
# elsewhere. Most hold misses of the top are at input ports, whose data may change at the
# mean clock arrival, and need 40 to 80 ps at the fast corner: a chain of buffers there
# costs two to three times the cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# Clock nets stay on M4 and above, where the wires are wider apart. M8 and M9 carry power.
set clock_min_routing_layer M4
set global_route_adjustment 0.25
# Fill takes each flavour, since the rows hold cells of all three and each needs its own implant
set filler_cells [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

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
    # Freed, scan_en would be timed into the APB registers against the core period that
    # bounds the functional crossings. The functional mode holds it at 0 and the shift mode
    # times it, so the flow leaves its setup into the APB clock out.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_pclk]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M4 M5}
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_layout
}

# Read the views of the slow and the fast corner, then an earlier stage. Setup is repaired at
# the slow corner and hold at the fast one.
proc load_corners {stage} {
    global tech_lef cell_lefs sram_lef slice_lef slice_lib_slow slice_lib_fast
    global min_routing_layer max_routing_layer clock_min_routing_layer
    if {$slice_lib_fast eq ""} {
        error "the fast timing view of the slice is not given (SLICE_LIB_FAST)"
    }
    define_corners ss ff
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $sram_lef $slice_lef]] {
        read_lef $lef
    }
    foreach corner {ss ff} slice_lib [list $slice_lib_slow $slice_lib_fast] {
        foreach lib [concat [corner_libs [string toupper $corner]] [list $slice_lib]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build_dir/$stage.odb
    load_constraints
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $clock_min_routing_layer-$max_routing_layer

    # Keep repair from buffering nets against crosstalk from their neighbours. On global
    # routes it would buffer every net over the slices, about 6,700, and no limit of the
    # specification asks for it.
    keep_repair_off_crosstalk
}

# Repair hold with the delay cells freed
proc repair_hold {} {
    global hold_margin hold_cells
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_cells]
}

proc microns {value} { ord::microns_to_dbu $value }
proc dbu_to_um {value} { ord::dbu_to_microns $value }
