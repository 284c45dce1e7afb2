# Scan insertion by database edits

# Replace every flop that has a scan twin by that twin, under the same name,
# with its scan enable on the given port. Scan inputs stay open until the
# chains are stitched.
proc swap_scan_flops {scan_enable_port report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findBTerm $scan_enable_port]
    if {$enable eq "NULL"} {
        error "no port $scan_enable_port"
    }
    set enable_net [$enable getNet]

    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin_name [scan_twin_name [$master getName]]
        if {$twin_name eq ""} {
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend kept "[$inst getName] ([$master getName])"
            }
            continue
        }
        set twin [$db findMaster $twin_name]

        # Note the connections, then rebuild the cell as its twin
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$twin_name has no pin $pin for $name"
            }
            $iterm connect $net
        }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }

    report_line $report "Scan swap: $swapped flops replaced by their scan twins"
    report_line $report "Sequential cells left off the chains: [llength $kept]"
    foreach entry $kept {
        report_line $report "  $entry"
    }
    return $swapped
}

# Centre of an instance in database units
proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops along a band: westwards through its upper half in columns that
# alternate in direction, then back east through its lower half, so that both
# ends of the chain lie at the east edge
proc order_band {flops column_width} {
    set ys [lsort -integer [lmap flop $flops { lindex $flop 2 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set upper {}
    set lower {}
    foreach flop $flops {
        if {[lindex $flop 2] >= $middle} {
            lappend upper $flop
        } else {
            lappend lower $flop
        }
    }
    set ordered {}
    foreach half [list $upper $lower] westwards {1 0} {
        set columns {}
        foreach flop $half {
            dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
        }
        set keys [lsort -integer [dict keys $columns]]
        if {$westwards} {
            set keys [lreverse $keys]
        }
        set downwards $westwards
        foreach key $keys {
            set column [lsort -integer -index 2 [lsort -index 0 [dict get $columns $key]]]
            if {$downwards} {
                set column [lreverse $column]
            }
            lappend ordered {*}$column
            set downwards [expr {!$downwards}]
        }
    }
    return $ordered
}

# Stitch every scan flop into a given number of chains by location: bands
# of equal count from south to north, chain k in band k, falling-edge flops
# first in their chain. No chain ends on a flop whose name matches one of
# the patterns in not_last.
proc stitch_scan_chains {chains in_port out_port not_last report} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan flop [$inst getName] is not placed"
        }
        lassign [instance_centre $inst] x y
        lappend flops [list [$inst getName] $x $y $inst]
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "$count scan flops for $chains chains"
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 0 $flops]]]

    report_line $report "Scan stitch: $count flops in $chains chains"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [order_band [lrange $flops $first $last] [expr {5 * $dbu}]]

        # Put falling-edge flops first, so that a shift moves each bit once
        set falling {}
        set rising {}
        foreach flop $band {
            if {[string match SDFL* [[[lindex $flop 3] getMaster] getName]]} {
                lappend falling $flop
            } else {
                lappend rising $flop
            }
        }
        set band [concat $falling $rising]

        # Move a synchronizer's first stage away from the end
        set tries 0
        while {[lsearch -exact [lmap pattern $not_last { string match $pattern [lindex $band end 0] }] 1] >= 0} {
            set band [linsert [lrange $band 0 end-1] 0 [lindex $band end]]
            if {[incr tries] > [llength $band]} {
                error "chain $chain can only end on a synchronizer's first stage"
            }
        }

        # Wire the scan input port, the flops and the scan output port
        set in_term [$block findBTerm "$in_port\[$chain\]"]
        set out_term [$block findBTerm "$out_port\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "no port $in_port\[$chain\] or $out_port\[$chain\]"
        }
        set net [$in_term getNet]
        set length 0
        set previous [instance_centre [lindex $band 0 3]]
        foreach flop $band {
            set inst [lindex $flop 3]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${chain}_[llength $band]_[$inst getName]"]
                [$inst findITerm QN] connect $net
            }
            lassign [instance_centre $inst] x y
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            set previous [list $x $y]
        }

        # Free the scan output from its tie cell and hang it on the last flop
        set old [$out_term getNet]
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "$out_port\[$chain\] is driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
        }
        $out_term connect $net
        odb::dbNet_destroy $old

        report_line $report [format "  chain %d: %5d flops, %s to %s, %.0f um between flops" \
            $chain [llength $band] [lindex $band 0 0] [lindex $band end 0] [expr {double($length) / $dbu}]]
    }
}
