# avc_top global placement and scan stitching

source [file dirname [info script]]/settings.tcl
load_stage 5_pins
set block [ord::get_db_block]

# Place the cells for timing
global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ($pin eq "CLK" || $pin eq "A")} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

proc pin_net {inst pin} { [$inst findITerm $pin] getNet }

# Find the clock of the register that drives a net, through buffers and inverters, or
# nothing for logic or a port
proc driving_clock {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DFF)} $master_name]} {
                return [clock_port [pin_net $inst CLK]]
            }
            if {[regexp {^(BUF|INV|HB)} $master_name]} {
                set next [pin_net $inst A]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# Sort registers along a U: down the west half of the spine, up the east half
# Within bands of two rows the order runs west to east and back, so that each link is short.
proc chain_order {registers} {
    set block [ord::get_db_block]
    set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set keyed {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set half [expr {$x < $middle ? 0 : 1}]
        set row [expr {$y / $band}]
        set along [expr {$half == 0 ? -$row : $row}]
        set across [expr {$row % 2 == $half ? $x : -$x}]
        lappend keyed [list $half $along $across [$inst getName] $inst]
    }
    set sorted [lsort -index 3 $keyed]
    foreach index {2 1 0} { set sorted [lsort -integer -index $index $sorted] }
    return [lmap entry $sorted { lindex $entry 4 }]
}

# Split the scan flops by clock
set chains [dict create 8 {} 9 {}]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} continue
    if {![string match SDFH* $master_name]} {
        error "[$inst getName] is a falling-edge scan flop ($master_name), which a chain of rising-edge flops would need a lockup latch for"
    }
    set port [clock_port [pin_net $inst CLK]]
    switch -- $port {
        clk { dict lappend chains 8 $inst }
        apb_pclk { dict lappend chains 9 $inst }
        default { error "scan flop [$inst getName] is clocked from '$port', not from clk or apb_pclk" }
    }
}

# Stitch each chain by location
# SDFH has only QN, so every link inverts; the pattern tools count the inversions. A chain
# never ends on a synchronizer's first stage, whose D comes from the other clock.
set report [open $report_dir/scan_chains.txt w]
dict for {chain registers} $chains {
    set clock [expr {$chain == 8 ? "clk" : "apb_pclk"}]
    set ordered [chain_order $registers]
    for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
        set inst [lindex $ordered $last]
        set source [driving_clock [pin_net $inst D]]
        if {$source eq "" || $source eq $clock} break
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    puts "scan chain $chain ($clock): [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
    puts $report "chain $chain clock $clock length [llength $ordered]"
    foreach inst $ordered { puts $report "  [$inst getName]" }
}
close $report

# Fail on a scan flop left out of the chains
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [pin_net $inst SI] eq "NULL"} {
        error "scan flop [$inst getName] has no scan input"
    }
}

save_stage 6_global_place
