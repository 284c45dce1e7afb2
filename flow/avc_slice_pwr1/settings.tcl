# Gated slice layout settings

# Point release 1.0's settings at this build folder, also where its stage
# scripts source them again
set pwr1_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
if {![info exists ::env(SLICE_BUILD)]} {
    set ::env(SLICE_BUILD) $pwr1_root/build/avc_slice_pwr1
}
source $pwr1_root/flow/avc_slice/settings.tcl

# Floorplan
# Release 1.0's core, so that the abstract stays the same
set core_size {127.008 127.440}

# Clock tree
set sram_gate_pin CLK
# Macro clock arrivals of release 1.0 at SS, early, in ps, as its clock
# tree stage estimated them (179 to 181 ps on its routed slice)
set sram_clock_arrival {u_tag_ram 189.8 u_data_ram0 191.5 u_data_ram1 192.3}
# Gates tried in front of each memory, weakest first, on the parent net of
# the nearest ungated leaf and up to this many nets above it; the pair
# nearest the arrival above stays
set sram_gate_cells {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set sram_gate_levels_up 2
# Release 1.4's slice offers the gate one net above the leaf's parent only: on the
# root net its enable path missed setup by 88 ps, and the repair of that path
# made the registers' clocks 16 ps later on average
if {[info exists ::env(SLICE_GATE_LEVELS_UP)]} {
    set sram_gate_levels_up $::env(SLICE_GATE_LEVELS_UP)
}
set clock_tree_options {}
# Leaf buffers of the register tree, weakest first, that a leaf may take in
# place of a stronger master once the tree is built; the clock slew bound,
# checked at SS, is the sign-off bound at typical; the rise of the registers'
# mean clock arrival at SS allowed, in ps, is what the port budgets and the
# top's balance absorb
set leaf_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_slew_limit 60
set leaf_mean_limit 3

# Routing
# The same one-track overflows as release 1.0's (see its settings), on up to
# three gcell edges with free tracks once the leaves are resized (M4 and M6
# near (39, 17) and (60, 18 to 22) um). The detailed route must end with no
# violation.
set routing_overflow_allowed 3
# Release 1.3's slice runs this flow on its own netlist, whose make file may
# allow a few more such one-track overflows
if {[info exists ::env(SLICE_OVERFLOW_ALLOWED)]} {
    set routing_overflow_allowed $::env(SLICE_OVERFLOW_ALLOWED)
}
