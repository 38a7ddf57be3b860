# Place and route forms of the layout steps
# The layout scripts keep to OpenROAD's commands. Each option or command
# below is the place and route tool's own, and another tool set gives its
# own equivalent under the same names.

# Pad only the ends that miss the hold margin. Without this the repair keeps
# extra slack at every end near the margin, and each step's repair adds its
# own delay cells to the same paths.
set hold_repair_options {-hold_missed_only}

# Repair slews and loads on the nets that case analysis leaves switching too
set design_repair_options {-case_ports}

# Bound the tree's skew, which the builder otherwise spends on timing
proc clock_tree_bound {skew} {
    return [list -max_skew $skew]
}

# Give each branch of the top's tree its own copy of a shared clock gate
set clock_gate_options {-clone_clock_gates}

# Extract the routed wires straight into the timer, without a SPEF
proc extract_for_timing {args} {
    uplevel 1 [list extract_parasitics -for_timing {*}$args]
}

# Repair setup and hold on extracted wires, routing each round again and
# keeping it only where it gains
proc repair_routed {setup_margin hold_margin extraction hold_options} {
    uplevel 1 [list repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extraction -hold_args $hold_options]
}

# Check the routes for rule violations without routing again
proc check_routes {report} {
    uplevel 1 [list detailed_route -check_only -output_drc $report]
}
