# Layout commands that only the router's own shell has, behind neutral names.
# The flow stages call these procedures, so that flow/ keeps to OpenROAD's commands.

# Count wiring faults of the routed design
proc check_routed_wiring {args} {
    return [check_wiring {*}$args]
}

# Repair timing on the routed design with extracted parasitics
proc repair_timing_routed {args} {
    return [repair_routed_timing {*}$args]
}

# Report, for each failing register, whether logic, wire or skew is at fault
proc report_path_causes {args} {
    return [report_failing_paths {*}$args]
}

# Keep repair from buffering nets against crosstalk
proc keep_repair_off_crosstalk {} {
    return [set_signoff_parts -noise_cures 0]
}
