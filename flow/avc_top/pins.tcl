# avc_top pin plan

source [file dirname [info script]]/settings.tcl
load_stage 4_pdn
set block [ord::get_db_block]

proc inst_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return [$inst getBBox]
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return [lsort -dictionary $names]
}

proc um {value} { format %.3f [dbu_to_um $value] }

# Find the spine and the middle channel from the placed slices
set spine_x0 [[inst_box u_slice0] xMax]
set spine_x1 [[inst_box u_slice1] xMin]
set channel_y0 [[inst_box u_slice2] yMax]
set channel_y1 [[inst_box u_slice4] yMin]
set margin [microns $pin_margin]
puts "spine [um $spine_x0] to [um $spine_x1] um, middle channel [um $channel_y0] to [um $channel_y1] um"

# Put the request, response, clock and reset pins on the west edge in the middle channel
# The slices block M1 to M6, so these wires can reach the spine only through a channel.
set centre [expr {($channel_y0 + $channel_y1) / 2}]
set west_ports [ports_matching {req* rsp*}]
set_io_pin_constraint -pin_names $west_ports \
    -region left:[um [expr {$channel_y0 + $margin}]]-[um [expr {$channel_y1 - $margin}]]
set_io_pin_constraint -pin_names {clk rst_n} \
    -region left:[um [expr {$centre - $margin}]]-[um [expr {$centre + $margin}]]

# Put the fetch port on the east edge in the same channel
set east_ports [ports_matching {fetch_*}]
set_io_pin_constraint -pin_names $east_ports \
    -region right:[um [expr {$channel_y0 + $margin}]]-[um [expr {$channel_y1 - $margin}]]

# Share the north edge over the spine: APB and scan to the west, the pass-through bus in the
# middle, shootdown to the east, each in proportion to its pins
set pass_out_ports [ports_matching {pass_out*}]
set pass_in_ports [ports_matching {pass_in*}]
set control_ports [ports_matching {apb_* scan_* test_mode}]
set shootdown_ports [ports_matching {shootdown_*}]
set north_count [expr {[llength $control_ports] + [llength $pass_out_ports] + [llength $shootdown_ports]}]
set x0 [expr {$spine_x0 + $margin}]
set span [expr {$spine_x1 - $spine_x0 - 2 * $margin}]
set x1 [expr {$x0 + $span * [llength $control_ports] / $north_count}]
set x2 [expr {$x1 + $span * [llength $pass_out_ports] / $north_count}]
set x3 [expr {$spine_x1 - $margin}]
set_io_pin_constraint -pin_names $control_ports -region top:[um $x0]-[um $x1]
set_io_pin_constraint -pin_names $pass_out_ports -region top:[um $x1]-[um $x2]
set_io_pin_constraint -pin_names $shootdown_ports -region top:[um $x2]-[um $x3]
puts "north: [llength $control_ports] APB and scan pins from [um $x0], [llength $pass_out_ports] pass_out from [um $x1], [llength $shootdown_ports] shootdown from [um $x2] um"

# Put the pass-through input on the south edge, under the output bits
set_io_pin_constraint -pin_names $pass_in_ports -region bottom:[um $x1]-[um $x2]

# Keep each pass-through bus in bit order
# A group must lie on one layer, so pins may take every track: 576 pins at the M5 pitch
# fill 28 um of the 56 um share.
set_io_pin_constraint -group -order -pin_names $pass_out_ports
set_io_pin_constraint -group -order -pin_names $pass_in_ports

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 1 -min_distance_in_tracks \
    -write_pin_placement $report_dir/pins.tcl

save_stage 5_pins
