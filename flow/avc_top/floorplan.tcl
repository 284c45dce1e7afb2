# avc_top floorplan

source [file dirname [info script]]/settings.tcl
load_stage netlist
set block [ord::get_db_block]

# Find the eight slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_slice([0-7])$} [$inst getName] -> index]} {
        dict set slices $index $inst
    }
}
if {[dict size $slices] != 8} {
    error "expected the eight slices u_slice0 to u_slice7, found [dict size $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [dbu_to_um [$slice_master getWidth]]
set slice_height [dbu_to_um [$slice_master getHeight]]
puts "slice abstract [$slice_master getName]: $slice_width x $slice_height um"

# Size the outline from the slice abstract
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]
set die_width [expr {ceil((2 * $slice_width + $spine_width) / $width_step) * $width_step}]
set spine_width [expr {$die_width - 2 * $slice_width}]

# Stack the pairs from the south, each row on the M4 and M6 track grid
# Whole steps of the grid keep every channel at or under channel_max despite rounding.
set first_step [expr {int(ceil($edge_strip / $pair_step - 1e-9))}]
set pair_steps [expr {int(floor(($slice_height + $channel_max) / $pair_step + 1e-9))}]
set pair_y {}
for {set pair 0} {$pair < 4} {incr pair} {
    lappend pair_y [expr {($first_step + $pair * $pair_steps) * $pair_step}]
}
set top_of_slices [expr {[lindex $pair_y 3] + $slice_height}]
set die_height [expr {ceil(($top_of_slices + $edge_strip) / $row_height) * $row_height}]
set report $report_dir/floorplan.rpt
file delete $report
report_line $report [format "slice abstract %s: %.3f x %.3f um" [$slice_master getName] $slice_width $slice_height]
report_line $report [format "outline %.3f x %.3f um (%.1f um2, height over width %.3f), spine %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_height / $die_width}] $spine_width]
for {set pair 0} {$pair < 3} {incr pair} {
    report_line $report [format "channel above pair %d: %.3f um" $pair \
        [expr {[lindex $pair_y [expr {$pair + 1}]] - [lindex $pair_y $pair] - $slice_height}]]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $edge_keepout $die_width [expr {$die_height - $edge_keepout}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the slices
# Pair p holds u_slice{2p} in the west column (R0) and u_slice{2p+1} in the east column
# (MY), both with their pins facing the spine.
set east_x [expr {$die_width - $slice_width}]
for {set pair 0} {$pair < 4} {incr pair} {
    set y [lindex $pair_y $pair]
    place_macro -macro_name u_slice[expr {2 * $pair}] -location [list 0 $y] -orientation R0 -exact
    place_macro -macro_name u_slice[expr {2 * $pair + 1}] -location [list $east_x $y] -orientation MY -exact
}

# Report each slice and where its clock pin lies, which the clock trunk taps
foreach index [lsort [dict keys $slices]] {
    set inst [dict get $slices $index]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    set clock_pin [[$inst findITerm clk] getBBox]
    report_line $report [format "%-9s %-3s at %9.3f %9.3f, clk pin at %9.3f %9.3f" [$inst getName] \
        [$inst getOrient] [dbu_to_um $x] [dbu_to_um $y] \
        [dbu_to_um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]] \
        [dbu_to_um [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]]
}

# Keep rows in the spine only
# The slice columns, channels and edge strips hold no cells of the top, so that the channels
# stay free for the port wires. Rows keep a margin from the slices for access to their pins.
set row_x0 [expr {ceil(($slice_width + $spine_margin) / $site_width) * $site_width}]
set row_x1 [expr {floor(($east_x - $spine_margin) / $site_width) * $site_width}]
set row_sites [expr {round(($row_x1 - $row_x0) / $site_width)}]
set kept 0
foreach row [$block getRows] {
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [microns $row_x0] $origin_y $orient HORIZONTAL \
        $row_sites [$site getWidth]
    incr kept
}
report_line $report [format "rows: %d in the spine, %.3f to %.3f um" $kept $row_x0 $row_x1]

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage 1_floorplan
