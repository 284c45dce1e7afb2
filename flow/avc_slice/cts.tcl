# Slice clock tree and timing repair at both corners

source [file dirname [info script]]/settings.tcl
source $project_root/flow/common/report.tcl

open_stage 6_place $repair_corners

# Bring up timing before the constraints are read, as load_tree_timing does
worst_slack -max
load_timing $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the SRAMs off the clock net. The tree builder would give them a bare
# tree of their own, clocked far from the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}
puts "Clock tree: [llength $sram_clocks] SRAM clock pins set aside"

# Build the register tree
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer

# Give each SRAM a buffer of its own in front of its clock pin, driven by
# the net that feeds the nearest ungated leaf buffer, so that the SRAM is
# clocked one level down the register tree like the registers around it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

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

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
foreach entry $sram_clocks {
    lassign $entry inst root
    set pin [$inst findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "[$inst getName] has no shape on its clock pin"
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
        error "no ungated leaf of the clock tree near [$inst getName]"
    }
    set parent [[$best findITerm A] getNet]
    set name "clkbuf_sram_[string map {. _ / _} [$inst getName]]"
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$pin_x + round($sram_keepout * $dbu)}] [expr {$pin_y - [[$best getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s clocked by %s (%s) from %s, leaf buffer %s %.1f um from its pin" \
        [$inst getName] $name [[$best getMaster] getName] [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
load_timing $sdc_func
set_propagated_clock [all_clocks]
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

save_stage 7_cts
