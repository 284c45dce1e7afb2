# avc_top power grid

source [file dirname [info script]]/settings.tcl
load_stage 3_pass_rows
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and straps
# Rails and M5/M6 straps feed the spine's cells and stop at the slices, which block M1 to M6.
# M7 crosses the slices and picks up their M6 supply straps; M8 spreads the current across
# the die and M9 holds only the bump pads.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# Place the bump columns
# The chip's bumps stand at bump_pitch in columns of one rail each, VDD and VSS in turn,
# centred on the die. Each is modelled by a square M9 pad of pad_size; pdngen draws each
# column as straps, which are then cut back to the pads. M9 may be at most 2 um wide, so a
# pad is drawn as pad_slots parallel straps pad_slot_gap apart, each with its own vias to M8.
set die [$block getDieArea]
set die_width [dbu_to_um [$die dx]]
set die_height [dbu_to_um [$die dy]]
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set columns [expr {$columns - $columns % 2}]
set bump_rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set first_x [expr {$die_width / 2 - ($columns - 1) * $bump_pitch / 2}]
set first_y [expr {$die_height / 2 - ($bump_rows - 1) * $bump_pitch / 2}]
set slot_width [expr {floor(500 * ($pad_size - ($pad_slots - 1) * $pad_slot_gap) / $pad_slots) / 500.0}]
for {set slot 0} {$slot < $pad_slots} {incr slot} {
    set offset [expr {$first_x - $pad_size / 2 + $slot * ($slot_width + $pad_slot_gap) + $slot_width / 2}]
    add_pdn_stripe -grid core -layer M9 -width $slot_width -spacing [expr {$bump_pitch - $slot_width}] \
        -pitch [expr {2 * $bump_pitch}] -offset $offset -starts_with POWER
}

# Join the layers
# Cuts above M6 keep the pitches that the spacing rules of V6 and V8 need.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M6 supply straps from M7
define_pdn_grid -name slices -macro -cells {avc_slice} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Cut the M9 columns back to the pads
set m9 [$tech findLayer M9]
set half [microns [expr {$pad_size / 2}]]
set pad_centres {}
for {set row 0} {$row < $bump_rows} {incr row} {
    lappend pad_centres [microns [expr {$first_y + $row * $bump_pitch}]]
}
set pads {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            odb::dbSBox_destroy $box
            foreach y $pad_centres {
                odb::dbSBox_create $swire $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
                dict lappend pads $net_name [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getTopLayer] getName] ne "M9"} continue
            lassign [$box getViaXY] x y
            set inside 0
            foreach pad [dict get $pads $net_name] {
                lassign $pad px0 py0 px1 py1
                if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} { set inside 1; break }
            }
            if {!$inside} { odb::dbSBox_destroy $box }
        }
    }
}

# Make each pad a pin of its supply
dict for {net_name boxes} $pads {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    foreach pad $boxes {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 {*}$pad
        $pin setPlacementStatus FIRM
    }
}

# Write the feed points for the drop analysis
# Three points along each strap of a pad, since a single point per bump overstates the drop
# in M9.
set sources [open $build_dir/bumps.toml w]
puts $sources "# Bump feed points of the avc_top power grid. Generated by flow/avc_top/pdn.tcl (make top-bumps); do not edit."
puts $sources "# [expr {[llength [dict get $pads VDD]] / $pad_slots}] VDD and [expr {[llength [dict get $pads VSS]] / $pad_slots}] VSS pads of ${pad_size} um at a ${bump_pitch} um pitch, each of $pad_slots straps."
puts $sources {[power]}
dict for {net_name boxes} $pads {
    set points {}
    foreach pad $boxes {
        lassign $pad px0 py0 px1 py1
        set cx [expr {($px0 + $px1) / 2}]
        set cy [expr {($py0 + $py1) / 2}]
        set step [expr {($py1 - $py0) / 3}]
        foreach dy {-1 0 1} {
            lappend points [format {["M9", %.3f, %.3f]} [dbu_to_um $cx] [dbu_to_um [expr {$cy + $dy * $step}]]]
        }
    }
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
close $sources

# Write the same feed points as sources for the flow's own drop estimate
dict for {net_name boxes} $pads {
    set sources [open $build_dir/bumps_$net_name.vsrc w]
    set volts [expr {$net_name eq "VDD" ? $supply_slow : 0.0}]
    foreach pad $boxes {
        lassign $pad px0 py0 px1 py1
        puts $sources [format "%.3f, %.3f, %.3f, %.2f" [dbu_to_um [expr {($px0 + $px1) / 2}]] \
            [dbu_to_um [expr {($py0 + $py1) / 2}]] [dbu_to_um [expr {$px1 - $px0}]] $volts]
    }
    close $sources
}
puts "bumps: [expr {[llength [dict get $pads VDD]] / $pad_slots}] VDD and [expr {[llength [dict get $pads VSS]] / $pad_slots}] VSS pads of $pad_slots straps, $columns columns of $bump_rows"

# Fail on a supply shape that does not reach a pad
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 4_pdn
