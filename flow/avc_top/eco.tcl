# Functional ECO on the routed top: shared procedures

# Names of the cells and nets that an ECO adds begin with its own prefix
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set eco_patch_file $build_dir/patch.tcl
set eco_touched_file $build_dir/touched_nets.txt
set eco_new_file $build_dir/new_cells.txt

proc pin_net {inst pin} { [$inst findITerm $pin] getNet }

# The database keeps the brackets of a flattened register name escaped
proc db_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    return $iterm
}

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
    }
    return $net
}

# Names of nets whose wiring the change touched, kept from stage to stage
proc read_names {path} {
    if {![file exists $path]} { return {} }
    set channel [open $path]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return [lsearch -all -inline -not -exact $names ""]
}

proc write_names {path names} {
    set channel [open $path w]
    foreach name [lsort -unique $names] { puts $channel $name }
    close $channel
}

proc add_names {path names} {
    write_names $path [concat [read_names $path] $names]
}

# Loads of a net: input pins and ports
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

proc is_sequential {master} {
    expr {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|SDF|DFF|DLL|DHL)} [$master getName]]}
}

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

# Place the given cells near the cells they connect to, then legalize them alone: every
# other cell is held in place
proc place_new_cells {names} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach name $names { dict set new $name 1 }

    # Aim each new cell at the centre of the placed cells on its nets, twice, so
    # that a cell among new cells follows them
    set targets [dict create]
    foreach round {1 2} {
        foreach name $names {
            set inst [find_inst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isSpecial]} continue
                if {[$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    set peer_name [$peer getName]
                    if {$peer_name eq $name} continue
                    if {[dict exists $new $peer_name]} {
                        if {![dict exists $targets $peer_name]} continue
                        lassign [dict get $targets $peer_name] x y
                    } elseif {[$peer isPlaced]} {
                        lassign [$peer getLocation] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            dict set targets $name [list $x $y]
        }
    }

    foreach name $names {
        if {![dict exists $targets $name]} {
            error "new cell $name has no placed neighbour to aim at"
        }
        set inst [find_inst $name]
        $inst setLocation {*}[dict get $targets $name]
        $inst setPlacementStatus PLACED
    }

    # Hold the start cells while the new ones are legalized
    set held {}
    set before [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $new $name] || ![$inst isPlaced]} continue
        set status [$inst getPlacementStatus]
        dict set before $name [list $status {*}[$inst getLocation] [$inst getOrient]]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    # Stop on any start cell that moved
    set moved 0
    dict for {name entry} $before {
        lassign $entry status x y orient
        set inst [$block findInst $name]
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            puts "moved: $name from ($x $y) to ($now_x $now_y)"
            incr moved
        }
    }
    if {$moved > 0} {
        error "$moved start cells moved in legalization"
    }
    foreach name $names {
        set inst [find_inst $name]
        lassign [dict get $targets $name] x y
        lassign [$inst getLocation] now_x now_y
        puts [format "placed %s (%s) at (%.3f %.3f), %.1f um from its aim" $name [[$inst getMaster] getName] \
            [ord::dbu_to_microns $now_x] [ord::dbu_to_microns $now_y] \
            [ord::dbu_to_microns [expr {abs($now_x - $x) + abs($now_y - $y)}]]]
    }
}
