# Clock reports of the gated slice

# Instance that drives a net, or an empty string
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Each memory with its clock gate, as {macro gate}, found from the macro's
# clock pin. Stop where a gate is missing or clocks more than its macro.
proc memory_clock_gates {} {
    global sram_master sram_clock_pin
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set net [[$inst findITerm $sram_clock_pin] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$sram_clock_pin is on no net"
        }
        set gate [driver_of $net]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "no clock gate drives [$inst getName]/$sram_clock_pin"
        }
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            error "the clock gate [$gate getName] drives more than [$inst getName]"
        }
        lappend pairs [list $inst $gate]
    }
    if {![llength $pairs]} {
        error "no $sram_master in the design"
    }
    return $pairs
}

# Early and late rise arrival at a pin in one corner, in ps
proc rise_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 1 $pin
    }
    if {![regexp {\(clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rise arrival of clk at $pin in $corner: $text"
    }
    return [list $early $late]
}

# Earliest, mean and latest rise arrival over the register clock pins
proc register_arrivals {corner} {
    set count 0
    set sum 0.0
    set least ""
    set most ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        lassign [rise_arrival "[$inst getName]/CLK" $corner] early late
        incr count
        set sum [expr {$sum + $late}]
        set least [expr {$least eq "" ? $early : min($least, $early)}]
        set most [expr {$most eq "" ? $late : max($most, $late)}]
    }
    return [list $count $least [expr {$sum / $count}] $most]
}

# Write each memory's clock behind its gate, and the tree's cells by master
proc report_memory_clocks {dir stage} {
    global sram_clock_pin sram_gate_pin repair_corners
    set file $dir/${stage}_memory_clocks.rpt
    file delete $file
    set corners [string tolower $repair_corners]
    report_line $file "Memory clocks at $stage, rise arrival early:late in ps"
    set header [format "%-12s %-26s %-22s %-22s %-20s" memory gate gate_cell clock_net macro_pin]
    foreach corner $corners {
        append header [format " %-15s %-15s" "gate_clk_$corner" "macro_clk_$corner"]
    }
    report_line $file $header
    foreach pair [memory_clock_gates] {
        lassign $pair macro gate
        set gate_pin "[$gate getName]/$sram_gate_pin"
        set macro_pin "[$macro getName]/$sram_clock_pin"
        set clock_net [[$gate findITerm $sram_gate_pin] getNet]
        set clock_name [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}]
        set line [format "%-12s %-26s %-22s %-22s %-20s" [lindex [split [$macro getName] .] 0] \
            [$gate getName] [[$gate getMaster] getName] $clock_name $macro_pin]
        foreach corner $corners {
            append line [format " %-15s %-15s" [join [rise_arrival $gate_pin $corner] :] [join [rise_arrival $macro_pin $corner] :]]
        }
        report_line $file $line
    }

    # Register clock pins
    foreach corner $corners {
        lassign [register_arrivals $corner] count least mean most
        report_line $file [format "registers at %s: %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $corner $count $least $most $mean [expr {$most - $least}]]
    }

    # Count the tree's buffers and the gates by master
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match ICG* $name]} {
            dict incr masters $name
        }
    }
    foreach name [lsort [dict keys $masters]] {
        report_line $file [format "clock cells %-24s %5d" $name [dict get $masters $name]]
    }
}
