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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_bound $clock_skew] \
    {*}$clock_gate_options
set ::clock_tree_built 1
estimate_parasitics -placement
report_cts -out_file $build/reports/cts_tree.txt

# Place a buffer fed from a net, with an output net of its own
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

# Clock the port registers' groups ahead of the mean
# A register that takes a port's input needs that port's whole hold margin
# in delay cells, because the port's minimum delay counts from the mean
# clock arrival while the register is clocked late-derated. Each group's
# first gates move onto a branch buffer beside an ancestor one or two levels
# up, fed from that ancestor's input, whichever level saves the amount
# nearest the group's goal at FF. The branch buffers of a group then take
# the drive that brings the group nearest its goal.
proc first_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [first_gate $inst] eq ""} {
            lappend gates $inst
        }
    }
    return $gates
}
proc gate_arrivals {gates corner} {
    set found {}
    foreach gate $gates {
        dict set found [$gate getName] [clock_arrival [get_pins [$gate getName]/CLK] $corner]
    }
    return $found
}
set gates_before [first_gates]
foreach corner $corners {
    set arrivals_before($corner) [gate_arrivals $gates_before $corner]
}

set moves {}
foreach inst $gates_before {
    set group [gate_group $inst]
    if {$group eq ""} continue
    set leaf [driver_of [$inst findITerm CLK]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set goal [dict get $group_offsets $group]
    if {$goal <= 0} continue

    # Steps up the tree: the arrival saved by feeding the branch from each
    # ancestor's input net
    set here [clock_arrival [get_pins [$leaf getName]/A] FF]
    set best ""
    set best_miss $goal
    set ancestor [driver_of [$leaf findITerm A]]
    for {set level 1} {$level <= 2 && $ancestor ne ""} {incr level} {
        if {![string match BUF* [[$ancestor getMaster] getName]]} break
        set saved [expr {$here - [clock_arrival [get_pins [$ancestor getName]/A] FF]}]
        if {abs($saved - $goal) < $best_miss} {
            set best_miss [expr {abs($saved - $goal)}]
            set best [list $group [$ancestor getName] $saved]
        }
        set ancestor [driver_of [$ancestor findITerm A]]
    }
    if {$best eq ""} continue
    lassign $best group ancestor_name saved
    puts [format "cts: %s from %s, %.1f ps ahead at FF" [$inst getName] [$leaf getName] $saved]
    dict lappend moves [list $group $ancestor_name] $inst
}

set branches {}
set branch_count 0
dict for {key gates} $moves {
    lassign $key group ancestor_name
    set ancestor [$block findInst $ancestor_name]
    lassign [$ancestor getLocation] x y
    regsub -all {[^A-Za-z0-9]+} [string map {* {}} $group] _ label
    set name "branch_${branch_count}_[string trim $label _]"
    set output [new_buffer $name [[$ancestor getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                    [[$ancestor findITerm A] getNet]]
    foreach gate $gates {
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect $output
    }
    dict lappend branches $group [$block findInst $name]
    incr branch_count
}
puts "cts: $branch_count branch buffers for [llength [concat {*}[dict values $moves]]] gates"

# Remove the tree buffers left without a load
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
        set net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
estimate_routed_wires

# Offset of a group's first gates from where they stood, less that of the
# other first gates, at a corner
proc gate_shift {group corner} {
    global gates_before arrivals_before
    set own {}
    set others {}
    foreach gate $gates_before {
        set name [$gate getName]
        set shift [expr {[clock_arrival [get_pins $name/CLK] $corner] - [dict get $arrivals_before($corner) $name]}]
        if {[gate_group $gate] eq $group} {
            lappend own $shift
        } elseif {[gate_group $gate] eq ""} {
            lappend others $shift
        }
    }
    expr {[mean $own] - [mean $others]}
}

# Give each group's branch buffers the drive that brings it nearest its goal
dict for {group insts} $branches {
    set goal [dict get $group_offsets $group]
    set best ""
    set best_miss inf
    foreach cell $branch_cells {
        foreach inst $insts {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        set shift [gate_shift $group FF]
        puts [format "cts: %s branches as %s: %+.1f ps at FF" $group $cell $shift]
        if {abs($shift + $goal) < $best_miss} {
            set best_miss [expr {abs($shift + $goal)}]
            set best $cell
        }
    }
    foreach inst $insts {
        $inst swapMaster [[ord::get_db] findMaster $best]
    }
    puts "cts: $group branches as $best"
}
estimate_routed_wires
foreach {group goal} $group_offsets {
    foreach corner $corners {
        lassign [group_offset $group $corner] count value
        puts [format "cts: %s, %d registers, %+.1f ps from the reference registers at %s (goal -%.0f ps at FF)" \
                  $group $count $value $corner $goal]
    }
}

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

# Clock the capture of the last tile's outputs from that tile's trunk net
# The east registers capture the outputs of tile 7. Fed from its trunk net
# through a chain as long as the tile's own latency, they share the trunk
# with the registers that launch those outputs, and the derates act only
# below the split. The group's first gates move to copies of the tree
# buffers that fed them, and the chain is as long as brings the group to
# the mean of all registers at FF, from which the east outputs' budgets
# count.
foreach {group tile_index} $trunk_groups {
    set feeds {}
    foreach inst [first_gates] {
        if {[gate_group $inst] eq $group} {
            dict lappend feeds [[driver_of [$inst findITerm CLK]] getName] $inst
        }
    }
    set leaves {}
    set split 0
    dict for {leaf_name gates} $feeds {
        set leaf [$block findInst $leaf_name]
        set loads [llength [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? 1 : [continue]}
        }]]
        if {$loads == [llength $gates]} {
            lappend leaves $leaf
            continue
        }
        lassign [$leaf getLocation] x y
        set name "trunk_split_$split"
        set output [new_buffer $name [[$leaf getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                        [[$leaf findITerm A] getNet]]
        foreach gate $gates {
            set input [$gate findITerm CLK]
            $input disconnect
            $input connect $output
        }
        lappend leaves [$block findInst $name]
        incr split
    }

    # Feed the leaves from one buffer amid them, and that from the trunk
    set tile_pin [[$block findInst u_tile$tile_index] findITerm core_clk]
    set xs [lmap leaf $leaves { lindex [$leaf getLocation] 0 }]
    set ys [lmap leaf $leaves { lindex [$leaf getLocation] 1 }]
    set feed_x [expr {[mean $xs] / $dbu}]
    set feed_y [expr {[mean $ys] / $dbu}]
    set before [clock_arrival [get_pins [[lindex $leaves 0] getName]/A] FF]
    set feed [new_buffer trunk_feed $trunk_feed_buffer $feed_x $feed_y [$tile_pin getNet]]
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $feed
    }
    estimate_routed_wires
    lassign [[driver_of $tile_pin] getLocation] trunk_x trunk_y
    set trunk_x [expr {double($trunk_x) / $dbu}]
    set trunk_y [expr {double($trunk_y) / $dbu}]
    set count [expr {int(round(($before + $trunk_routed_lead - [clock_arrival [get_pins [[lindex $leaves 0] getName]/A] FF]) \
                                   / $trunk_delay_step))}]

    # Lengthen or shorten the chain ahead of the feed until the group
    # stands at the registers' mean at FF once routed, which puts the trunk
    # further ahead than the estimate here
    set chain {}
    for {set round 0} {$round < 4} {incr round} {
        for {set i 0} {$i < $count} {incr i} {
            set share [expr {min(0.9, ([llength $chain] + 1) * 0.12)}]
            insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins trunk_feed/A] \
                -location [list [expr {$trunk_x + $share * ($feed_x - $trunk_x)}] [expr {$trunk_y + $share * ($feed_y - $trunk_y)}]] \
                -buffer_name trunk_chain -net_name trunk_chain
            lappend chain [driver_of [[$block findInst trunk_feed] findITerm A]]
        }
        for {set i 0} {$i > $count && [llength $chain]} {incr i -1} {
            remove_buffer [lindex $chain end]
            set chain [lrange $chain 0 end-1]
        }
        if {$count != 0} {
            estimate_routed_wires
        }
        lassign [group_offset $group FF all] registers group_shift
        puts [format "cts: %s fed from tile %d through %d chain buffers and %d split buffers, %+.1f ps at FF" \
                  $group $tile_index [llength $chain] $split $group_shift]
        set count [expr {int(round(($trunk_routed_lead - $group_shift) / $trunk_delay_step))}]
        if {$count == 0} break
    }
}

# Hang each memory's clock gates on its tile's branch of the trunk
# The gates were left on the tree by the builder without a load. Each stands
# beside its memory pin, with a buffer to drive the pin's 25 fF, and is fed
# by a buffer of its own at its tile's trunk net, ahead of the registers so
# that the tile's write data meet the memory's 50 ps hold without delay
# cells. The memory and its tile then share the trunk, on which the write
# data and the read data between them see no derate.
foreach entry $ram_pins {
    lassign $entry iterm net
    $iterm connect $net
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

    # Feed the gate through a buffer of its own
    set input [$gate findITerm CLK]
    set tap_net [$input getNet]
    $input disconnect
    set branch_name "ram_branch_[llength $gates]"
    $input connect [new_buffer $branch_name $ram_clock_buffer $x $y $tap_net]
    lappend gates [list $gate $pin $x $y [$block findInst $branch_name]]
}

# Feed each memory's gates from the trunk net of its own tile, with delay
# buffers ahead of each gate's feed as far as its goal allows
set registers [mean [dict values [register_arrivals core_clk SS]]]
set goal [expr {$registers - $ram_clock_lead}]
foreach entry $gates {
    lassign $entry gate pin x y branch
    if {![regexp {^u_stage_ram(\d+)} [$gate getName] -> index]} {
        error "cts: no tile for [$gate getName]"
    }
    set tile_pin [[$block findInst u_tile$index] findITerm core_clk]
    set driver [driver_of $tile_pin]
    lassign [$driver getLocation] tap_x tap_y
    set input [$branch findITerm A]
    $input disconnect
    $input connect [$tile_pin getNet]
    $branch setLocation $tap_x $tap_y
}
estimate_routed_wires
for {set round 0} {$round < 2} {incr round} {
    set added 0
    foreach entry $gates {
        lassign $entry gate pin x y branch
        set arrival [clock_arrival $pin SS]
        set count [expr {int(floor(($goal - $arrival) / $ram_delay_step + 0.5))}]
        puts [format "cts: %s fed from %s, memory pin at %.1f ps, goal %.1f ps, %d delay buffers more" [$gate getName] \
                  [[[$branch findITerm A] getNet] getName] $arrival $goal [expr {max($count, 0)}]]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $ram_clock_buffer -load_pins [get_pins [$branch getName]/A] \
                -buffer_name ram_clock_delay -net_name ram_clock_delay
            incr added
        }
    }
    if {!$added} break
    estimate_routed_wires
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

# Repair setup on the global routes with the scan enable free, so that the
# shift paths are timed too. Sign-off holds it in each mode by case
# analysis. Hold waits for the routing stage, because a repair here and
# another there would each add their own delay cells to the same paths.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin
set_case_analysis 0 [get_ports scan_en]
estimate_routed_wires
check_placement -verbose

report_stage cts

save_stage cts
