# Gated slice clock tree and timing repair at both corners

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/report.tcl
source $project_root/flow/avc_slice_pwr1/clock_report.tcl

open_stage 6_place $repair_corners

# Bring up timing before the constraints are read, as load_tree_timing does
worst_slack -max
load_timing $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take each memory's clock gate off the clock net. The tree builder would
# cluster the gate with registers and build a tree of its own under it.
set memory_clocks {}
foreach pair [memory_clock_gates] {
    lassign $pair macro gate
    set pin [$gate findITerm $sram_gate_pin]
    lappend memory_clocks [list $macro $gate [$pin getNet]]
    $pin disconnect
}
puts "Clock tree: [llength $memory_clocks] memory clock gates set aside"

# Build the register tree
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}$clock_tree_options
file mkdir $report_dir
report_cts -out_file $report_dir/cts_tree.rpt

# Find the ungated leaf buffer nearest each memory's clock pin, as release
# 1.0 did for the memory's clock buffer
proc ungated {net root} {
    while {$net ne $root} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

set leaf_buffers {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
            lappend leaf_buffers $driver
            break
        }
    }
}
set hang_points {}
foreach entry $memory_clocks {
    lassign $entry macro gate root
    set pin [$macro findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "[$macro getName] has no shape on its clock pin"
    }
    set best ""
    set best_distance 0
    foreach leaf $leaf_buffers {
        set parent [[$leaf findITerm A] getNet]
        if {![ungated $parent $root]} {
            continue
        }
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no ungated leaf of the clock tree near [$macro getName]"
    }

    # Place the gate where release 1.0 placed the buffer, at the pin edge
    # beyond the keep-out
    $gate setLocation [expr {$pin_x + round($sram_keepout * $dbu)}] [expr {$pin_y - [[$gate getMaster] getHeight]}]
    $gate setPlacementStatus PLACED

    # Offer the gate the leaf's parent net and the nets above it
    set nets [list [[$best findITerm A] getNet]]
    while {[llength $nets] <= $sram_gate_levels_up && [lindex $nets end] ne $root} {
        lappend nets [[[driver_of [lindex $nets end]] findITerm A] getNet]
    }
    dict set hang_points [$macro getName] $nets
    [$gate findITerm $sram_gate_pin] connect [lindex $nets 0]
    puts [format "Clock tree: %s, leaf buffer %s %.1f um from its pin, nets %s" \
        [$macro getName] [$best getName] [expr {double($best_distance) / $dbu}] [lmap net $nets {$net getName}]]
}
detailed_placement

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
load_timing $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the leaf buffers for their loads, before the memory gates are sized
# to the arrival they see
source $project_root/flow/avc_slice_pwr1/leaf_sizing.tcl
size_leaf_buffers $leaf_masters [string tolower $repair_corners] $leaf_slew_limit $leaf_mean_limit
detailed_placement
estimate_parasitics -placement

# Size each memory gate, and take it up the tree where the tree is deeper
# than release 1.0's, until the macro's clock pin is nearest release 1.0's
# arrival. Then keep the gate from repair, which would size it for slack.
set sram_corner [string tolower [lindex $repair_corners 0]]
foreach entry $memory_clocks {
    lassign $entry macro gate
    set macro_pin "[$macro getName]/$sram_clock_pin"
    set target [dict get $sram_clock_arrival [lindex [split [$macro getName] .] 0]]
    set clock_pin [$gate findITerm $sram_gate_pin]
    set best ""
    foreach net [dict get $hang_points [$macro getName]] {
        $clock_pin disconnect
        $clock_pin connect $net
        foreach cell $sram_gate_cells {
            replace_cell [$gate getName] $cell
            estimate_parasitics -placement
            set early [lindex [rise_arrival $macro_pin $sram_corner] 0]
            puts [format "Clock tree: %s as %s on %s, %s at %.1f ps" [$gate getName] $cell [$net getName] $macro_pin $early]
            set miss [expr {abs($early - $target)}]
            if {$best eq "" || $miss < $best_miss - 1.0} {
                set best [list $net $cell]
                set best_miss $miss
            }
        }
    }
    lassign $best net cell
    $clock_pin disconnect
    $clock_pin connect $net
    replace_cell [$gate getName] $cell
    set_dont_touch [get_cells [$gate getName]]
    puts [format "Clock tree: %s kept as %s on %s, %.1f ps from release 1.0's arrival" [$gate getName] $cell [$net getName] $best_miss]
}
detailed_placement
estimate_parasitics -placement

# Repair setup, then open the keep-outs for the hold buffers in front of the
# SRAM pins and repair hold at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

set blockages [$block getBlockages]
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
puts "Clock tree: [llength $blockages] keep-out blockages removed"

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_placed_design $report_dir cts
report_clock_tree $report_dir cts
report_memory_clocks $report_dir cts

save_stage 7_cts
