# Shared steps of the own checks

# Stop when the parasitics leave more than a thousandth of the drivers
# without wires, as a SPEF of another netlist does.
proc check_parasitics {log} {
    report_parasitic_annotation > $log
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "parasitics: no driver counts in $log"
    }
    set drivers [sta::network_leaf_instance_count]

    # Leave out the spare cells' outputs, which stay open until a metal fix
    # uses them.
    set open 0
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical spare_g*] -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $pin] in {"" NULL}} { incr open }
    }
    set unannotated [expr {max(0, $unannotated - $open)}]
    puts "parasitics: $unannotated drivers without wires and $partial in part, of $drivers cells, besides $open open spare outputs"
    if {$unannotated + $partial > $drivers / 1000} {
        error "parasitics: the SPEF does not fit the netlist, see $log"
    }
}

# Tell whether the clock tree is built. A clock port that still drives its
# loads unbuffered has none yet, and its clocks stay ideal, because such a
# net gives no meaningful latency.
proc has_clock_tree {} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports core_clk]]]]
    if {$loads > 64} {
        puts "clocks: core_clk drives $loads pins unbuffered, so clocks stay ideal"
        return 0
    }
    return 1
}

# Read a mode's constraints. Once the tree is built, the clocks are
# propagated and the port budgets count from the registers' mean clock
# arrival, which the constraints measure as they are read.
proc read_constraints {sdc} {
    set ::clock_tree_built [has_clock_tree]
    read_sdc $sdc
    if {!$::clock_tree_built} {
        return ideal
    }
    set_propagated_clock [all_clocks]
    return propagated
}
