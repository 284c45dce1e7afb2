# avc_top clock tree

source [file dirname [info script]]/settings.tcl
source $flow_dir/reports.tcl
load_corners 7_place
set block [ord::get_db_block]

# Read the slice's insertion delay, the mean arrival at its registers
set insertion [dict create ss [slice_insertion $slice_clock_report ss] ff [slice_insertion $slice_clock_report ff]]
puts [format "slice insertion delay: %.1f ps (ss), %.1f ps (ff)" [dict get $insertion ss] [dict get $insertion ff]]

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add a buffer at a place, between two nets
proc add_buffer {name master_name x y input output} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc band_sinks {sinks band} {
    expr {[dict exists $sinks $band] ? [dict get $sinks $band] : {}}
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists" }
    odb::dbNet_create $block $name
}

# Find the spine, the clock port and the slices' clock pins
set spine_x0 [[[$block findInst u_slice0] getBBox] xMax]
set spine_x1 [[[$block findInst u_slice1] getBBox] xMin]
set centre_x [expr {($spine_x0 + $spine_x1) / 2}]
set row_x0 [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] xMin }]] 0]
set row_x1 [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] xMax }]] end]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] - port_y
set tap_y {}
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [box_centre [[[$block findInst u_slice[expr {2 * $pair}]] findITerm clk] getBBox]] - west_y
    lassign [box_centre [[[$block findInst u_slice[expr {2 * $pair + 1}]] findITerm clk] getBBox]] - east_y
    if {$west_y != $east_y} {
        error "the clock pins of pair $pair stand at different heights"
    }
    lappend tap_y $west_y
}
set middle_y [expr {([lindex $tap_y 0] + [lindex $tap_y 3]) / 2}]
puts [format "spine %.3f to %.3f um, clock port at %.3f um, pair taps at %s um" [dbu_to_um $spine_x0] \
    [dbu_to_um $spine_x1] [dbu_to_um $port_y] [join [lmap y $tap_y { format %.3f [dbu_to_um $y] }] " "]]

# Move each clock gate of clk to the registers that it gates
# Synthesis leaves a gate beside its enable logic in the spine centre, while the registers of
# a lane can stand at the far pair, so the gated tree would be the longest of the clock.
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} continue
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [box_centre [[$load getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [box_centre [$inst getBBox]] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [microns $gate_distance]} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        incr moved
    }
}
puts "clock gates moved to their registers: $moved"

# Sort the sinks of clk by kind and by band of the spine
# Each register, clock gate and synchronizer joins the pair tap nearest to it in height.
set registers {}
set gates {}
set slice_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict set slice_pins [$inst getName] $iterm
        continue
    }
    lassign [box_centre [$inst getBBox]] - y
    set band 0
    for {set pair 1} {$pair < 4} {incr pair} {
        if {$y > ([lindex $tap_y [expr {$pair - 1}]] + [lindex $tap_y $pair]) / 2} { set band $pair }
    }
    if {[is_clock_gate $inst]} {
        dict lappend gates $band $iterm
    } else {
        dict lappend registers $band $iterm
    }
}
if {[dict size $slice_pins] != 8} {
    error "clk reaches [dict size $slice_pins] slices, not eight"
}
foreach iterm [$clock_net getITerms] { $iterm disconnect }

# Enter the spine from the port in the middle channel
set entry_net [new_net clk_entry]
add_buffer clk_entry_buffer $trunk_buffer [expr {$row_x0 + [microns 2]}] $port_y $clock_net $entry_net

# Drive the trunk from its middle, halfway between the outer pairs
set root_net [new_net clk_root]
add_buffer clk_root_buffer $trunk_root_buffer $centre_x $middle_y $entry_net $root_net

# Split the trunk into a south and a north half, each driven halfway between its two pairs
set half_nets {}
foreach half {south north} pairs {{0 1} {2 3}} {
    set net [new_net clk_trunk_$half]
    set y [expr {([lindex $tap_y [lindex $pairs 0]] + [lindex $tap_y [lindex $pairs 1]]) / 2}]
    add_buffer clk_trunk_${half}_buffer $trunk_buffer $centre_x $y $root_net $net
    foreach pair $pairs { dict set half_nets $pair $net }
}

# Tap each pair at the height of its clock pins
# A tap feeds two short branches to the slice clock pins, and two drivers of its band: one for
# the registers and one for the clock gates, below which the tree builder makes the leaves.
set leaf_nets {}
for {set pair 0} {$pair < 4} {incr pair} {
    set y [lindex $tap_y $pair]
    set tap_net [new_net clk_tap$pair]
    add_buffer clk_tap${pair}_buffer $trunk_buffer $centre_x $y [dict get $half_nets $pair] $tap_net
    foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list [expr {$row_x0 + [microns 1]}] [expr {$row_x1 - [microns 1]}]] {
        set net [new_net clk_slice$index]
        add_buffer clk_slice${index}_buffer $slice_clock_buffer $x $y $tap_net $net
        [dict get $slice_pins u_slice$index] connect $net
    }
    foreach kind {leaf gate} sinks [list [band_sinks $registers $pair] [band_sinks $gates $pair]] offset {1 -1} {
        if {![llength $sinks]} continue
        set net [new_net clk_${kind}$pair]
        add_buffer clk_${kind}${pair}_buffer $trunk_buffer $centre_x [expr {$y + [microns $offset]}] $tap_net $net
        foreach iterm $sinks { $iterm connect $net }
        lappend leaf_nets $net
    }
    puts [format "pair %d: tap at %.3f um, %d registers and %d clock gates in its band" $pair [dbu_to_um $y] \
        [llength [band_sinks $registers $pair]] [llength [band_sinks $gates $pair]]]
}

# Drive the APB registers and their clock gate apart at the north end
# The APB clock has no trunk. Its port is beside the APB block, and both drivers stand at
# the centre of its sinks, so that its register group can be delayed to its gated group.
set apb_net [[$block findBTerm apb_pclk] getNet]
set apb_sinks {leaf {} gate {}}
set xs {}
set ys {}
foreach iterm [$apb_net getITerms] {
    set inst [$iterm getInst]
    dict lappend apb_sinks [expr {[is_clock_gate $inst] ? "gate" : "leaf"}] $iterm
    lassign [box_centre [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
}
set apb_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set apb_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
foreach kind {leaf gate} offset {1 -1} {
    set sinks [dict get $apb_sinks $kind]
    if {![llength $sinks]} continue
    foreach iterm $sinks { $iterm disconnect }
    set net [new_net apb_$kind]
    add_buffer apb_${kind}_buffer $trunk_buffer $apb_x [expr {$apb_y + [microns $offset]}] $apb_net $net
    foreach iterm $sinks { $iterm connect $net }
    lappend leaf_nets $net
}

# Join the new cells to the supplies and legalize them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# List the nets behind clock gates, which get trees of their own
proc gated_nets {nets} {
    set found {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![is_clock_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} continue
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} { lappend next $gated }
            }
        }
        lappend found {*}$next
        set nets $next
    }
    return $found
}
set tree_nets [concat $leaf_nets [gated_nets $leaf_nets]]
puts "tree builder: [llength $tree_nets] nets"

# Build the leaves below the taps and the APB drivers
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put a chain of delay cells in front of a pin
proc delay_pin {pin count} {
    global clock_delay_buffer
    for {set step 0} {$step < $count} {incr step} {
        set inst [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pin] \
            -buffer_name clk_delay -net_name clk_delay]
        set pin [get_full_name $inst]/A
    }
}

# Balance one clock at the slow corner
# The tree builder balances each net alone, so the registers behind clock gates come out later
# than the rest by the gate and its own tree. Each group of registers is delayed to the latest
# group, and each slice pin to that time less the slice's insertion delay. Where all gates of a
# band are early, the delay goes in front of the band's gate driver, so that it is shared.
proc balance_clock {clock slice_insertion} {
    global balance_rounds balance_tolerance parent_of slice_delay_step
    set step 15.0
    set target ""
    set delay_cells 0
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        lassign [measure_groups $clock ss] groups slices
        set means [lmap {group value} $groups { lindex $value 0 }]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}$means]
            if {[dict size $slices]} {
                set slice_latest [expr {[tcl::mathfunc::max {*}[dict values $slices]] + $slice_insertion}]
                set target [expr {max($target, $slice_latest)}]
                puts [format "balance %s: slice pins and insertion up to %.1f ps" $clock $slice_latest]
            }
            puts [format "balance %s: register groups %.1f to %.1f ps, aim %.1f ps" $clock \
                [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
        }
        set deficits {}
        dict for {group value} $groups {
            dict set deficits $group [expr {$target - [lindex $value 0]}]
        }
        dict for {pin value} $slices {
            dict set deficits $pin [expr {$target - $slice_insertion - $value}]
        }

        # Learn the delay of a cell from the last round
        if {$round > 1} {
            set gained 0.0
            set cells 0
            dict for {pin count} $counts {
                if {[dict exists $slices $pin]} continue
                if {![dict exists $deficits $pin] || ![dict exists $last_deficits $pin]} continue
                set gained [expr {$gained + [dict get $last_deficits $pin] - [dict get $deficits $pin]}]
                incr cells $count
            }
            if {$cells > 0 && $gained > 0} { set step [expr {$gained / $cells}] }
        }

        # Share the delay of all gates of a band first, and fall short in the first round
        set share [expr {$round == 1 ? 0.8 : 1.0}]
        set counts {}
        set shared {}
        dict for {group deficit} $deficits {
            if {[info exists parent_of($group)] && [regexp {^(clk|apb)_gate} $parent_of($group)]} {
                dict lappend shared $parent_of($group) $deficit
            }
        }
        dict for {driver values} $shared {
            set count [expr {int(floor($share * [tcl::mathfunc::min {*}$values] / $step))}]
            if {$count > 0} { dict set counts $driver $count }
        }
        dict for {pin deficit} $deficits {
            if {[info exists parent_of($pin)] && [dict exists $counts $parent_of($pin)]} continue
            set pin_step [expr {[dict exists $slices $pin] ? $slice_delay_step : $step}]
            set count [expr {int(floor($share * ($deficit + $balance_tolerance) / $pin_step))}]
            if {$count > 0} { dict set counts $pin $count }
        }
        set worst [tcl::mathfunc::max {*}[lmap {pin deficit} $deficits { expr {abs($deficit)} }]]
        set added [tcl::mathop::+ 0 {*}[dict values $counts]]
        puts [format "balance %s round %d: worst gap %.1f ps, %.1f ps a delay cell, %d pins get %d cells" \
            $clock $round $worst $step [dict size $counts] $added]
        if {!$added} break
        set last_deficits $deficits
        dict for {pin count} $counts { delay_pin $pin $count }
        incr delay_cells $added
        detailed_placement
        estimate_parasitics -placement
    }
    return $delay_cells
}
set delay_cells [balance_clock clk [dict get $insertion ss]]
incr delay_cells [balance_clock apb_pclk 0]

# Keep the trunk and the delays as built, cells and nets
set_dont_touch [get_cells {clk_*_buffer apb_*_buffer clk_delay*}]
set_dont_touch [get_nets {clk_entry clk_root clk_trunk_* clk_tap* clk_slice* clk_leaf* clk_gate* apb_leaf apb_gate clk_delay*}]
puts "clock tree: $delay_cells delay cells"

# Buffer every port that meets logic straight, since sign-off asks for a buffer or inverter
# at each port that switches. Repair takes out port buffers that do not pay for themselves,
# so from here on the design keeps them.
set_opt_config -keep_port_buffers 1
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk apb_pclk}} continue
    set straight 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|HB|INV|CKINV|TIE)} [$master getName]]} { set straight 1 }
    }
    if {$straight} {
        puts "port buffer for [$bterm getName]"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer \
            -net_name port_net
    }
}

# Delay the raw resets into their synchronizers
# The shift mode times rst_n and apb_presetn as inputs with no minimum delay, so the removal
# check of each synchronizer flop asks for a little more than its short input path. The
# functional mode leaves hold and removal out on these paths and never repairs them.
set reset_pins {}
foreach inst [$block getInsts] {
    if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm RESETN]
    dict lappend reset_pins [[$iterm getNet] getName] [$inst getName]/RESETN
}
dict for {net pins} $reset_pins {
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pins] \
        -buffer_name reset_delay -net_name reset_delay
}
puts "reset delays: [dict size $reset_pins] nets into [llength [concat {*}[dict values $reset_pins]]] synchronizer pins"
detailed_placement

# Time the built tree
# The port budgets now count from the mean arrival at the top's registers.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 8_cts

# Write the reports
report_stage cts
