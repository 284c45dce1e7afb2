# avc_top pass-through register rows

source [file dirname [info script]]/settings.tcl
load_stage 2_scan_swap
set block [ord::get_db_block]

proc is_register {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Collect the registers that a net feeds, through buffers and inverters
proc registers_fed_by {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {$depth > 0 && [is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_fed_by [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Find the register that drives a net, through buffers and inverters
proc register_driving {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { return $inst }
        if {$depth > 0 && [is_repeater $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    return [register_driving [$in getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return ""
}

# Find both register stages from the ports
set first_stage {}
set second_stage {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match {pass_in*} $name]} {
        lappend first_stage {*}[registers_fed_by [$bterm getNet] 3]
    } elseif {[string match {pass_out*} $name]} {
        set driver [register_driving [$bterm getNet] 3]
        if {$driver ne ""} { lappend second_stage $driver }
    }
}
set first_stage [lsort -unique $first_stage]
set second_stage [lsort -unique $second_stage]
puts "pass-through: [llength $first_stage] first-stage and [llength $second_stage] second-stage registers"
if {[llength $first_stage] != 576 || [llength $second_stage] != 576} {
    error "the pass-through needs 576 registers in each stage"
}

# Measure the span of the spine rows
set row_x0 1e12
set row_x1 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
}
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set die_height [[$block getDieArea] dy]

# Fence each stage into a band across the spine
# A band fills its rows with registers to pass_fill only, which leaves room for the taps and
# for the buffers that repair adds. The bands stand at 27% and 73% of the height, where
# the edge segments, with 320 ps less time, are shorter than the middle one.
foreach {label share} $pass_shares registers [list $first_stage $second_stage] {
    set area 0
    foreach inst $registers {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set rows [expr {int(ceil($area / $pass_fill / ($row_x1 - $row_x0) / $row_pitch))}]
    set centre_row [expr {round($share * $die_height / $row_pitch)}]
    set y0 [expr {($centre_row - $rows / 2) * $row_pitch}]
    set y1 [expr {$y0 + $rows * $row_pitch}]
    set region [odb::dbRegion_create $block $label]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $row_x0 $y0 $row_x1 $y1
    set group [odb::dbGroup_create $region $label]
    foreach inst $registers { $group addInst $inst }
    puts [format "%s: %d registers fenced in %.3f to %.3f um (%d rows, %.1f%% of the height)" \
        $label [llength $registers] [dbu_to_um $y0] [dbu_to_um $y1] $rows \
        [expr {100.0 * ($y0 + $y1) / 2 / $die_height}]]
}

save_stage 3_pass_rows
