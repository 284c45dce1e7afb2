# Gated slice floorplan, in release 1.0's outline

source [file dirname [info script]]/settings.tcl

# Hold the core at release 1.0's size. The gated netlist is smaller, and
# release 1.0's derivation would snap its core one step narrower, which
# moves the east pins and changes the abstract. The trace fires when that
# script has snapped the size, before the die is made.
proc hold_core_size {args} {
    lassign $::core_size held_width held_height
    if {$::width > $held_width + 1e-6 || $::height > $held_height + 1e-6} {
        error [format "the netlist needs a core of %.3f x %.3f um, over release 1.0's %.3f x %.3f um" \
            $::width $::height $held_width $held_height]
    }
    puts [format "Floorplan: core held at %.3f x %.3f um (derived %.3f x %.3f um)" \
        $held_width $held_height $::width $::height]
    set ::width $held_width
    set ::height $held_height
    set ::final_utilization [expr {($::logic_area + $::tap_estimate + $::macro_area) / ($held_width * $held_height)}]
}
trace add variable ::final_utilization write hold_core_size

source $project_root/flow/avc_slice/floorplan.tcl
