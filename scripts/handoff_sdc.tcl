# Resolved hand-off constraints

set source_sdc [file normalize $::env(HANDOFF_SDC_SOURCE)]
set out_sdc [file normalize $::env(HANDOFF_SDC_OUT)]
set arrival_procs /opt/signoff/sdc.tcl
puts "handoff-sdc: [file tail $source_sdc]"

# Read the project's sessions, one a corner: the register that the sign-off's procedure
# took as each clock's reference, and the early and late clock arrival at
# every register
set corners {}
set picked {}
set arrivals {}
foreach raw $::env(HANDOFF_PROJECT_RAWS) {
    set channel [open $raw]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines end-1] ne "end"} {
        error "$raw ends early"
    }
    set corner ""
    foreach line $lines {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            session {
                set corner [lindex $fields 3]
                lappend corners $corner
            }
            reference {
                lassign [lrange $fields 1 end] clock pin early late
                if {[dict exists $picked $clock $corner] && [lindex [dict get $picked $clock $corner] 0] ne $pin} {
                    error "$raw has two reference pins for $clock"
                }
                dict set picked $clock $corner [list $pin $early $late]
            }
            candidate {
                lassign [lrange $fields 1 end] clock pin early late
                dict set arrivals $clock $pin $corner [list $early $late]
            }
        }
    }
}

# Take for each clock the register whose early and late arrival lie nearest
# to those of the sign-off's register at every corner. Setup counts from the
# late arrival at the reference pin, and hold from the early one, so a pin
# that matches only the mean of the two can be a picosecond off.
proc offset {times by_corner corners} {
    set worst 0.0
    foreach corner $corners {
        if {![dict exists $times $corner]} {
            return Inf
        }
        lassign [dict get $times $corner] early late
        lassign [dict get $by_corner $corner] target target_early target_late
        set worst [expr {max($worst, abs($early - $target_early), abs($late - $target_late))}]
    }
    return $worst
}
proc nearest {pins by_corner corners} {
    set best [list "" Inf]
    foreach pin [lsort [dict keys $pins]] {
        set worst [offset [dict get $pins $pin] $by_corner $corners]
        if {$worst < [lindex $best 1]} {
            set best [list $pin $worst]
        }
    }
    return $best
}
set references {}
set notes {}
set worst_offsets {}
dict for {clock by_corner} $picked {
    if {[dict size $by_corner] != [llength $corners]} {
        error "$clock has a reference pin at [dict keys $by_corner] only"
    }
    set pins [dict get $arrivals $clock]
    lassign [nearest $pins $by_corner $corners] pin worst
    if {$pin eq "" || $worst == Inf || [regexp {[\{\}\\]} $pin]} {
        error "no register of $clock can stand for the sign-off's reference pins"
    }
    dict set references $clock "\[get_pins {$pin}\]"
    foreach corner $corners {
        lassign [dict get $pins $pin $corner] early late
        lassign [dict get $by_corner $corner] target target_early target_late
        set note [format "%s %s: %s %.2f/%.2f ps against the sign-off's %s %.2f/%.2f ps" $clock $corner \
            $pin $early $late $target $target_early $target_late]
        puts "handoff-sdc: $note"
        lappend notes $note
    }
    dict set worst_offsets $clock $worst
}
set work_dir [file dirname $out_sdc]/work
file mkdir $work_dir
set channel [open $work_dir/[file tail [file rootname $out_sdc]]_pins.txt w]
puts $channel [join $notes \n]
close $channel

# Evaluate the source once more in an interpreter of its own, where each SDC
# command is recorded with its words resolved and the object queries are kept
# as text
set resolver [interp create]
$resolver eval {
    set recorded {}
    set object_prefix \x01

    proc number {word} {
        if {[string is entier -strict $word]} {
            return $word
        }
        if {[string is double -strict $word]} {
            return [string trimright [string trimright [format %.6f $word] 0] .]
        }
        return $word
    }
    proc render {words} {
        set text {}
        foreach word $words {
            if {[string index $word 0] eq $::object_prefix} {
                lappend text [string range $word 1 end]
            } else {
                lappend text [list [number [regsub -all {\s+} [string trim $word] " "]]]
            }
        }
        join $text
    }
    proc record {command args} {
        lappend ::recorded [render [concat [list $command] $args]]
        return
    }
    proc object {command args} {
        return $::object_prefix\[[render [concat [list $command] $args]]\]
    }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers} {
    $resolver eval [list proc $command args "object $command {*}\$args"]
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
                 set_case_analysis set_driving_cell set_load set_input_transition
                 set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
                 set_max_fanout set_clock_gating_check set_sense set_logic_zero set_logic_one} {
    $resolver eval [list proc $command args "record $command {*}\$args"]
}
$resolver eval {rename source real_source}
$resolver eval [list proc source {file} [format {
    if {$file ne "%s"} { error "the constraints source $file, which is not resolved" }
}  $arrival_procs]]
$resolver eval {
    proc unknown {command args} {
        error "$command is neither an SDC command that the hand-off copy keeps nor Tcl"
    }
}
$resolver eval {proc mean_clock_arrival {args} { error "mean_clock_arrival is not resolved" }}
set reference_words {}
dict for {clock pin} $references {
    dict set reference_words $clock [list -clock $clock -reference_pin \x01$pin]
}
$resolver eval [list set reference_words $reference_words]
$resolver eval {
    proc at_mean_arrival {clock} {
        if {![dict exists $::reference_words $clock]} { error "no reference pin for $clock" }
        dict get $::reference_words $clock
    }
}

# Walk the source command by command. A comment block belongs to the next
# command that writes constraints, unless a proc comes first.
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel
set title [string trimleft [lindex $lines 0] "# "]
set body {}
set pending {}
set block {}
set gap 0
set command {}
foreach line $lines {
    if {$command eq ""} {
        set trimmed [string trim $line]
        if {[string index $trimmed 0] eq "#"} {
            if {![llength $block]} {
                set block [list $gap]
                set gap 0
            }
            lappend block $trimmed
            continue
        }
        if {[llength $block]} {
            lappend pending $block
            set block {}
        }
        if {$trimmed eq ""} {
            set gap 1
            continue
        }
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    $resolver eval {set recorded {}}
    $resolver eval $command
    set written [$resolver eval {set recorded}]
    if {[llength $written]} {
        foreach comments $pending {
            if {[lindex $comments 0]} {
                lappend body ""
            }
            lappend body {*}[lrange $comments 1 end]
        }
        if {$gap && ![llength $pending]} {
            lappend body ""
        }
        lappend body {*}$written
        set pending {}
        set gap 0
    } elseif {[regexp {^\s*proc\s} $command]} {
        set pending {}
    }
    set command {}
}
if {$command ne ""} {
    error "$source_sdc ends inside a command"
}
# The title above the first command is replaced by the header
if {[lindex $body 0] eq "# $title"} {
    set body [lreplace $body 0 0]
}
interp delete $resolver

# Write the copy, with the clocks propagated, since the reference pins count
# on the built tree
set channel [open $out_sdc.part w]
puts $channel "# $title, resolved for the hand-off"
puts $channel "# Written by scripts/handoff_sdc.tcl from constraints/[file tail $source_sdc], times in ps, loads in fF."
puts $channel "# Port delays count from the clock arrival at the register named by -reference_pin, whose"
puts $channel [format "# early and late arrival lie within %.2f ps of those of the register nearest the mean" \
    [tcl::mathfunc::max {*}[dict values $worst_offsets]]]
puts $channel "# arrival at [join $corners {, }]."
puts $channel [join $body \n]
puts $channel ""
puts $channel "# Propagated clocks"
puts $channel "# The layout has its clock trees, and the port delays count from a register clock pin"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel

# Check that the copy needs no variable, proc, expr or source: evaluate it
# where those do not exist and every SDC command is a stub
set checker [interp create -safe]
foreach command [$checker eval {info commands}] {
    if {$command ni {rename proc foreach}} {
        $checker eval [list rename $command {}]
    }
}
$checker eval {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                     all_inputs all_outputs all_clocks all_registers
                     create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                     set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
                     set_case_analysis set_driving_cell set_load set_input_transition
                     set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                     set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
                     set_max_fanout set_clock_gating_check set_sense set_logic_zero set_logic_one} {
        proc $command args {}
    }
    rename foreach {}
    rename proc {}
    rename rename {}
}
set channel [open $out_sdc.part]
set copy [read $channel]
close $channel
if {[catch { $checker eval $copy } message]} {
    error "the resolved copy is not plain SDC: $message"
}
interp delete $checker
file rename -force $out_sdc.part $out_sdc
puts "handoff-sdc: wrote $out_sdc"
