# Leaf buffer sizing of the gated slice's clock tree
#
# The tree builder gives nearly every leaf a BUFx12f or BUFx8, whatever its
# load. After the tree is built, each leaf buffer that clocks registers takes
# the weakest master of a list for which its registers' clock arrival stays
# within the latest register arrival of the tree, in every corner given, and
# their clock slew within a bound. The leaves with the earliest registers go
# first, and no leaf takes a master that would raise the mean arrival over
# all registers, counted from the first leaf resized, by more than a bound in
# the first corner. Timing must be loaded with
# propagated clocks and wire estimates.

# Clock pins of the registers below a clock net, through buffers and clock
# gates
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

# Late rise arrival at a clock pin in one corner, in ps
proc late_arrival {pin corner} {
    lindex [rise_arrival $pin $corner] 1
}

# Sum of the late arrivals over pins in one corner
proc arrival_sum {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin $corner]}]
    }
    return $sum
}

# Whether every pin arrives by its corner's limit with its slew in bound
proc leaf_fits {pins corners limits slew_limit} {
    foreach corner $corners {
        set limit [dict get $limits $corner]
        foreach pin $pins {
            if {[late_arrival $pin $corner] > $limit} {
                return 0
            }
        }
    }
    foreach pin $pins {
        if {[get_property [get_pins $pin] slew_max] > $slew_limit} {
            return 0
        }
    }
    return 1
}

# Size the leaf buffers, those that drive a register or a clock gate.
# masters: weakest first, each weaker than the masters it may replace;
# corners: lower-case scene names; slew_limit and mean_limit in ps. Returns
# the number resized.
proc size_leaf_buffers {masters corners slew_limit mean_limit} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$sink getMaster] isSequential]} {
                lappend leaves $inst
                break
            }
        }
    }
    if {![llength $leaves]} {
        error "leaf sizing: no clock buffer drives a register"
    }

    # Each leaf's registers, and the latest register arrival in each corner
    set below {}
    set registers {}
    foreach corner $corners {
        dict set limits $corner 0.0
    }
    set first [lindex $corners 0]
    set order {}
    foreach leaf $leaves {
        set pins [registers_below [[$leaf findITerm Y] getNet]]
        dict set below [$leaf getName] $pins
        foreach pin $pins {
            dict set registers $pin 1
        }
        foreach corner $corners {
            set latest 0.0
            foreach pin $pins {
                set latest [expr {max($latest, [late_arrival $pin $corner])}]
            }
            dict set limits $corner [expr {max([dict get $limits $corner], $latest)}]
            if {$corner eq $first} {
                lappend order [list $leaf $latest]
            }
        }
    }
    set count [dict size $registers]
    puts [format "Leaf sizing: %d leaf buffers over %d registers, latest arrival %s ps" \
        [llength $leaves] $count [join [lmap {corner limit} $limits {format "%s %.1f" $corner $limit}] ", "]]

    # The earliest leaves first
    set shift 0.0
    set resized 0
    set changes {}
    foreach entry [lsort -real -index 1 $order] {
        set leaf [lindex $entry 0]
        set name [$leaf getName]
        set pins [dict get $below $name]
        set old [[$leaf getMaster] getName]
        set before [arrival_sum $pins $first]
        set kept $old
        foreach master $masters {
            if {$master eq $old} {
                break
            }
            replace_cell $name $master
            if {![leaf_fits $pins $corners $limits $slew_limit]} {
                continue
            }
            set delta [expr {([arrival_sum $pins $first] - $before) / $count}]
            if {$shift + $delta > $mean_limit} {
                continue
            }
            set kept $master
            set shift [expr {$shift + $delta}]
            break
        }
        if {[[$leaf getMaster] getName] ne $kept} {
            replace_cell $name $kept
        }
        if {$kept ne $old} {
            incr resized
            dict incr changes "$old to $kept"
        }
    }
    puts [format "Leaf sizing: %d of %d leaf buffers resized, mean register arrival +%.2f ps at %s" \
        $resized [llength $leaves] $shift $first]
    foreach change [lsort [dict keys $changes]] {
        puts [format "Leaf sizing: %4d %s" [dict get $changes $change] $change]
    }
    return $resized
}
