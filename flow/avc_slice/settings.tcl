# Slice layout settings

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_dir]]
source $project_root/flow/common/platform.tcl
source $project_root/flow/common/stage.tcl

set design_name avc_slice
set build_dir [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "$project_root/build/avc_slice"}]
set report_dir $build_dir/reports
set netlist $build_dir/synth/$design_name.v
set sdc_func $project_root/constraints/avc_slice_func.sdc
set sdc_shift $project_root/constraints/avc_slice_shift.sdc

# Floorplan
set target_utilization 0.53
set utilization_tolerance 0.02
# Cell area that repair and port buffers add after synthesis, as a share
set placement_growth 0.04
# Height over width
set aspect_ratio 1.0
# Rails and rows stay this far inside the outline
set core_margin_x 0.432
set core_margin_y 0.54

# SRAMs in a row along the west edge, from the edge inwards. Mirrored about
# the y axis, their pin edge faces east towards the logic.
set sram_order {u_data_ram1 u_data_ram0 u_tag_ram}
set sram_orientation MY
set sram_keepout 5.0
# Rows stop this far from an SRAM's sides and ends
set sram_row_halo_x 0.54
set sram_row_halo_y 1.08

# Pins, on the east edge from north to south, grouped by interface
set pin_layer M4
set pin_edge_margin 2.0
set pin_groups {
    requests  {in_valid in_req credit_return}
    shootdown {sd_valid sd_range sd_done}
    clock     {clk rst_n}
    fills     {fill_valid fill_slice fill_entry fill_data fill_error}
    misses    {miss_valid miss_key miss_entry miss_credit}
    responses {out_valid out_rsp out_credit}
    control   {slice_id inject_arm inject_cfg init_done event_out}
    test      {scan_en test_mode scan_in scan_out}
}

# Routing layers, the specification's M1 to M6; M1 carries only cell pins
set min_routing_layer M2
set max_routing_layer M6

# Taps, within the kit's 30 um along both wells
set tap_distance 25

# Power grid
set supply_pin_layer M6

# Scan
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
# No chain may end on the first stage of a synchronizer
set scan_not_last {*stage1*}

# Placement
set placement_density 0.62
set placement_seed 1

# Clock tree and repair after it, timed at the slow and fast corners. The
# SRAMs' clock pins are left out of the tree and joined to its leaves.
set repair_corners {SS FF}
set sram_clock_pin clk
set clock_min_layer M4
set clock_max_skew 25
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set setup_margin 0
set hold_margin 5

# Routing
set routing_adjustment 0.25
set routing_rounds 200
# One or two gcell edges (M3 near (68, 70) um, M2 near (68, 44) um, M6 near
# (60, 20) um, from run to run) stay one track over the adjusted capacity at
# any adjustment from 0.15 to 0.25, with free tracks left on them. The
# detailed route is let through them, and must end with no violation.
set routing_overflow_allowed 2
# Fill and decap cells in every threshold flavour, since a gap takes the
# flavour of its neighbours
set fill_cells {}
foreach vt $vt_flavours {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
set physical_cells [concat $fill_cells [list $tap_master]]
