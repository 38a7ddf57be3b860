# Block top clock tree

set corners {SS FF}
source flow/hoya_bfn/setup.tcl
load_stage stitch
source flow/hoya_bfn/report.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm core_clk] getNet]

# Find the tiles and the staging memories with their clock pins
set tile_pins {}
set ram_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {bfn_tile fakeregfile_64x64}} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$master eq "bfn_tile"} {
            lappend tile_pins $iterm
        } else {
            lappend ram_pins [list $iterm [$iterm getNet]]
        }
    }
}
puts "cts: [llength $tile_pins] tile clock pins, [llength $ram_pins] memory clock pins"

# Take the tiles and memories off the clock before the tree
# The tree builder would put all macros on one macro tree, apart from the
# registers. The tiles get a trunk of their own below, and each memory's
# clock gates are hung on the register tree after it is built.
foreach iterm $tile_pins {
    $iterm disconnect
}
foreach entry $ram_pins {
    [lindex $entry 0] disconnect
}

# Estimate wires from global routes, on which the clock trunks take their
# real layers, after legalizing the cells that were added or moved
proc estimate_routed_wires {} {
    global route_adjustment top_layer
    detailed_placement
    set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
    global_route
    estimate_parasitics -global_routing
}

# Keep the gates to the plain ICG cells, whose enable setup at SS is about
# 45 ps against 75 ps for the DC ones, because many enables are decoded
# from the ports in the same cycle.
set_dont_use {ICG*DC_ASAP7*}

# Build the register trees of both clocks
# The gates may be copied, so that a gate in front of many others drives
# them without buffers between and its clock comes as late as it can, for
# the same enables.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew \
    -clone_clock_gates
set ::clock_tree_built 1
estimate_parasitics -placement
report_cts -out_file $build/reports/cts_tree.txt

# Build the tiles' trunk
# A balanced binary tree along the row of tiles, from a root at the clock pin
# through a delay chain, with each branch buffer under the middle of its
# tiles in the south band.
set sinks {}
foreach iterm $tile_pins {
    set box [$iterm getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm [expr {[$box yMin] / double($dbu)}]]
}
set sinks [lsort -real -index 0 $sinks]
set trunk_y [expr {[tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]] - $trunk_depth}]

proc new_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clock]
    [$inst findITerm Y] connect $output
    return $output
}

proc branch {sinks net level} {
    global trunk_buffer trunk_y
    if {[llength $sinks] <= 2} {
        foreach sink $sinks {
            [lindex $sink 1] connect $net
        }
        return
    }
    set half [expr {[llength $sinks] / 2}]
    foreach part [list [lrange $sinks 0 $half-1] [lrange $sinks $half end]] {
        set x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
        set name "tile_clock_${level}_[expr {int($x)}]"
        branch $part [new_buffer $name $trunk_buffer $x $trunk_y $net] [expr {$level + 1}]
    }
}

set centre [expr {([lindex $sinks 0 0] + [lindex $sinks end 0]) / 2}]
set trunk_root [new_buffer tile_clock_root $trunk_buffer $centre $trunk_y $clock_net]
branch $sinks $trunk_root 1

# Balance the tiles against the registers
# Each tile's clock pin must lead the registers by the tile's own latency, as
# its timing view of that corner gives it. The tiles' latency grows faster
# from FF to SS than the top's tree, so that no trunk delay holds both
# corners, and the trunk aims a few ps ahead at FF, which leaves the tiles
# a few ps behind at SS. Wires estimated from global routes put the routed
# trunk's arrival further ahead than here, so the aim is corrected by that,
# and the routed repair strikes the balance again on extracted wires.
# Whichever side is short gets buffers at its root, the registers' root
# being the tree's first buffer.
set register_root ""
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match tile_clock* [[$iterm getInst] getName]]} {
        set register_root [[$iterm getInst] getName]
    }
}
estimate_routed_wires
set tile_clock_pins [lmap sink $sinks { get_pins [[[lindex $sink 1] getInst] getName]/core_clk }]
for {set round 0} {$round < $trunk_rounds} {incr round} {
    foreach corner $corners {
        set registers [mean [dict values [register_arrivals core_clk $corner]]]
        set pins [mean [lmap pin $tile_clock_pins { clock_arrival $pin $corner }]]
        set inside [view_latency $tile_views/bfn_tile_$corner.lib [get_property [lindex $tile_clock_pins 0] slew_max]]
        set offset($corner) [expr {$pins + $inside - $registers}]
        puts [format "cts: %s registers at %.1f ps, tile pins at %.1f ps, %.1f ps inside the tiles: tiles %+.1f ps" \
                  $corner $registers $pins $inside $offset($corner)]
    }
    set short [expr {$trunk_routed_lead + $trunk_aim - $offset(FF)}]
    set count [expr {int(round(abs($short) / $trunk_delay_step))}]
    if {$count == 0} break
    set root [expr {$short > 0 ? "tile_clock_root" : $register_root}]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $root/A] \
            -buffer_name clock_delay -net_name clock_delay
    }
    estimate_routed_wires
}

# Hang each memory's clock gates on the register tree
# The gates were left on the tree by the builder without a load. Each stands
# beside its memory pin, with a buffer to drive the pin's 25 fF, and moves to
# the ungated tree net whose arrival lies nearest its target, ahead of the
# registers so that the tile's write data meet the memory's 50 ps hold
# without buffers. A second round corrects each target by what the first
# one missed.
foreach entry $ram_pins {
    lassign $entry iterm net
    $iterm connect $net
}
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match tile_clock* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        lassign [$inst getLocation] x y
        lappend taps [list $output [get_pins [$inst getName]/Y] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

set gate_master [[ord::get_db] findMaster $ram_gate_cell]
set gates {}
set left {}
foreach entry $ram_pins {
    lassign $entry iterm net
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set gate [$driver getInst]
        }
    }
    $gate swapMaster $gate_master

    # Stand the gate and its buffer outside the memory's edge beside its pin
    set pin_box [$iterm getBBox]
    set ram_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set edges [list [list [expr {$y - [$ram_box yMin] / double($dbu)}] $x [expr {[$ram_box yMin] / double($dbu) - $ram_gate_gap}]] \
                    [list [expr {[$ram_box yMax] / double($dbu) - $y}] $x [expr {[$ram_box yMax] / double($dbu) + $ram_gate_gap}]] \
                    [list [expr {$x - [$ram_box xMin] / double($dbu)}] [expr {[$ram_box xMin] / double($dbu) - $ram_gate_gap}] $y] \
                    [list [expr {[$ram_box xMax] / double($dbu) - $x}] [expr {[$ram_box xMax] / double($dbu) + $ram_gate_gap}] $y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $ram_clock_buffer -load_pins $pin -location [list $x $y] \
        -buffer_name ram_clock_buffer -net_name ram_clock
    lappend left [[$gate findITerm CLK] getNet]
    lappend gates [list $gate $pin $x $y]
}
estimate_routed_wires

set registers [mean [dict values [register_arrivals core_clk SS]]]
set goal [expr {$registers - $ram_clock_lead}]
set offsets {}
for {set round 0} {$round < 2} {incr round} {
    foreach entry $gates {
        lassign $entry gate pin x y
        set name [$gate getName]
        set target [expr {$goal - $ram_gate_delay - ([dict exists $offsets $name] ? [dict get $offsets $name] : 0)}]
        set best ""
        set best_cost inf
        foreach tap $taps {
            lassign $tap net driver tap_x tap_y
            set cost [expr {abs([clock_arrival $driver SS] - $target) + $tap_reach_cost * (abs($tap_x - $x) + abs($tap_y - $y))}]
            if {$cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect [lindex $best 0]
    }
    estimate_routed_wires
    foreach entry $gates {
        lassign $entry gate pin
        set name [$gate getName]
        set tap [clock_arrival [get_pins $name/CLK] SS]
        set arrival [clock_arrival $pin SS]
        dict set offsets $name [expr {$arrival - $tap - $ram_gate_delay}]
        puts [format "cts: %s on %s at %.1f ps, memory pin at %.1f ps, goal %.1f ps" $name \
                  [[[$gate findITerm CLK] getNet] getName] $tap $arrival $goal]
    }
}

# Remove the tree buffers that now drive nothing
foreach net [lsort -unique $left] {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}
detailed_placement
check_placement -verbose

# Hold the clock network as built
# Repairs would else size or remove the trunk and gate buffers put in by
# hand, and move the tree's arrivals off the balance found above.
set clock_cells {}
set nets [list $clock_net [[$block findBTerm ring_clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        lappend clock_cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "cts: [llength $clock_cells] clock tree cells held"

# Time the ports against the built tree
estimate_routed_wires
read_sdc $sdc
report_clocks cts_tree

# Repair on the global routes with the scan enable free, so that the shift
# paths get their hold repair too. Sign-off holds it in each mode by case
# analysis.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin

# Free the delay cells for hold
# Every input port needs about 50 ps, because the registers' 350 ps of
# insertion, under the early and late derates, lies on both sides of the
# port's hold check against the mean arrival.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
estimate_routed_wires
check_placement -verbose

report_stage cts

save_stage cts
