# Block top scan chains

source flow/hoya_bfn/setup.tcl
load_stage place
source flow/hoya_bfn/report.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 32
set ring_chain 32

# Centre of an instance or of a port's first pin, in microns
proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_centre {name} {
    centre [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

# Follow a clock net back through gates and buffers to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Collect the scan flops by clock
# A synchronizer's first stage goes with its second as one item, first stage
# first, so that the first stage feeds nothing but the second and no chain
# ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set flops [string map {\\ {}} [$inst getName]] $inst
}
set items {core_clk {} ring_clk {}}
set paired 0
dict for {name inst} $flops {
    if {[string match *sync_q* $name] && [dict exists $flops [string map {sync_q meta_q} $name]]} continue
    set members [list $inst]
    if {[string match *meta_q* $name]} {
        set second [string map {meta_q sync_q} $name]
        if {![dict exists $flops $second]} {
            error "stitch: $name has no second stage $second"
        }
        lappend members [dict get $flops $second]
        incr paired
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $items $clock]} {
        error "stitch: $name is clocked from '$clock'"
    }
    lassign [centre [$inst getBBox]] x y
    dict lappend items $clock [list $x $y $members]
}
set core_count 0
foreach item [dict get $items core_clk] { incr core_count [llength [lindex $item 2]] }
set ring_count 0
foreach item [dict get $items ring_clk] { incr ring_count [llength [lindex $item 2]] }
puts "stitch: $core_count core_clk and $ring_count ring_clk scan flops, $paired synchronizers kept in pairs"

# Find where each core chain leaves its tile
# Chain c enters chain c mod 4 of tile c div 4 straight from scan_in[c], as
# the RTL wires it, and its top segment follows from the tile's scan output.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfn_tile"} {
        dict set tiles [regsub {^\D*(\d+)$} [$inst getName] {\1}] $inst
    }
}
set tile_chains [expr {$core_chains / [dict size $tiles]}]

# Size the top segments so that every core chain, its tile chain included,
# has the same length. The tile's chain lengths come from its own stitching.
set tile_length {}
set tile_record [file join [file dirname $build] bfn_tile scan_chains.txt]
if {[file exists $tile_record]} {
    set record [open $tile_record]
    while {[gets $record line] >= 0} {
        if {[regexp {^chain (\d+) .* flops (\d+)} $line -> chain length]} {
            dict set tile_length $chain $length
        }
    }
    close $record
}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
    if {![dict exists $tile_length $chain]} {
        puts "stitch: no length recorded for tile chain $chain, taken as equal"
        dict set tile_length $chain 0
    }
}
set tile_total 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    incr tile_total [dict get $tile_length [expr {$chain % $tile_chains}]]
}
set even [expr {double($core_count + $tile_total) / $core_chains}]

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tile [dict get $tiles [expr {$chain / $tile_chains}]]
    set tile_pin "scan_out\[[expr {$chain % $tile_chains}]\]"
    set box [[$tile findITerm $tile_pin] getBBox]
    lassign [port_centre "scan_out\[$chain\]"] x
    lappend chains [list $x $chain $tile $tile_pin [centre $box]]
}
set chains [lsort -real -index 0 $chains]

# Order items upward or downward as a serpentine over bands of the given
# height, turning at each band's end
proc serpentine {items band direction} {
    set bands {}
    foreach item $items {
        dict lappend bands [expr {int(floor([lindex $item 1] / $band))}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# Manhattan length of a path of points
proc path_length {points} {
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points $i-1] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Cut the core flops into segments, west to east
# The chains are taken in the order of their scan outputs along the south
# edge, and each takes the next flops by x, so that the west column follows
# the westmost chains and the east column the eastmost. Each segment leaves
# its tile's scan output northward through the west half of its flops and
# comes back south through the east half to its scan output. The band height
# is the one of a few row multiples that gives the shortest chains.
set by_x [lsort -real -index 0 [dict get $items core_clk]]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set segments {}
set target 0.0
set taken 0
set next 0
foreach entry $chains {
    lassign $entry x chain
    set target [expr {$target + $even - [dict get $tile_length [expr {$chain % $tile_chains}]]}]
    set want [expr {round($target)}]
    set segment {}
    while {$next < [llength $by_x] && ($taken < $want || ![llength $segment])} {
        set item [lindex $by_x $next]
        lappend segment $item
        incr taken [llength [lindex $item 2]]
        incr next
    }
    dict set segments $chain $segment
}
if {$next != [llength $by_x]} {
    error "stitch: [expr {[llength $by_x] - $next}] core flops left over"
}

# End each chain on a register on the tree, not on one clocked ahead on
# purpose, whose output hold at the scan output would lose its offset: the
# last such register of the order moves to its end.
proc early_item {item} {
    global group_offsets
    set gate [first_gate [lindex $item 2 0]]
    if {$gate eq ""} {
        return 0
    }
    set group [gate_group $gate]
    expr {$group ne "" && [dict get $group_offsets $group] > 0}
}
proc end_on_late {order} {
    if {![early_item [lindex $order end]]} {
        return $order
    }
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        if {![early_item [lindex $order $i]]} {
            return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        }
    }
    return $order
}

set best_length inf
foreach rows {2 4 8 16} {
    set band [expr {$rows * $row_height}]
    set orders {}
    set total 0.0
    foreach entry $chains {
        lassign $entry x chain tile tile_pin tile_point
        set segment [lsort -real -index 0 [dict get $segments $chain]]
        set half [expr {[llength $segment] / 2}]
        set order [concat [serpentine [lrange $segment 0 [expr {$half - 1}]] $band up] \
                          [serpentine [lrange $segment $half end] $band down]]
        set order [end_on_late $order]
        dict set orders $chain $order
        set points [list $tile_point]
        foreach item $order { lappend points [lrange $item 0 1] }
        lappend points [port_centre "scan_out\[$chain\]"]
        set total [expr {$total + [path_length $points]}]
    }
    puts [format "stitch: bands of %d rows give %.0f um of core chains" $rows $total]
    if {$total < $best_length} {
        set best_length $total
        set best_rows $rows
        set best_orders $orders
    }
}
puts [format "stitch: bands of %d rows taken" $best_rows]

# Order the ring chain from its scan input through the ring's corner and back
set ring_items [lsort -real -index 0 [dict get $items ring_clk]]
set half [expr {[llength $ring_items] / 2}]
dict set best_orders $ring_chain [concat [serpentine [lrange $ring_items 0 [expr {$half - 1}]] $row_height up] \
                                        [serpentine [lrange $ring_items $half end] $row_height down]]

# Give the ring's scan input a net and a buffer, since the netlist leaves it open
set ring_in [$block findBTerm "scan_in\[$ring_chain\]"]
if {[$ring_in getNet] eq "NULL"} {
    $ring_in connect [odb::dbNet_create $block "scan_in\[$ring_chain\]"]
}

# Net behind a port's input buffer, or the port's own net
proc port_load_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Connect each flop's scan input to the output of the one before
# A core chain starts at its tile's scan output and ends at the buffer of its
# scan output port, which moves from the tile's net to the last flop. The
# ring chain starts at its port and ends at the buffer of its scan output,
# whose tie cell goes. The scan flop has only QN, so every flop inverts the
# shifted bit.
set record [open $build/scan_chains.txt w]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set flops_in_order {}
    foreach item [dict get $best_orders $chain] {
        lappend flops_in_order {*}[lindex $item 2]
    }
    set loads {}
    if {$chain < $ring_chain} {
        lassign [lsearch -inline -index 1 $chains $chain] x chain tile tile_pin tile_point
        set tile_index [expr {$chain % $tile_chains}]
        set previous [[$tile findITerm $tile_pin] getNet]
        foreach iterm [$previous getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                $iterm disconnect
            }
        }
        foreach bterm [$previous getBTerms] {
            lappend loads $bterm
            $bterm disconnect
        }
        set points [list $tile_point]
    } else {
        set previous [port_load_net "scan_in\[$chain\]"]
        set points [list [port_centre "scan_in\[$chain\]"]]
    }
    set position 0
    set names {}
    foreach inst $flops_in_order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_net_${chain}_$position"]
        }
        set previous [$output getNet]
        lappend names [$inst getName]
        lappend points [centre [$inst getBBox]]
        incr position
    }
    lappend points [port_centre "scan_out\[$chain\]"]
    if {$chain < $ring_chain} {
        if {![llength $loads]} {
            error "stitch: [$tile getName]/$tile_pin drives nothing"
        }
        foreach load $loads {
            $load connect $previous
        }
        set length [expr {$position + [dict get $tile_length $tile_index]}]
        set through "[$tile getName] chain $tile_index ([dict get $tile_length $tile_index] flops) first"
    } else {
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set out_buffer [$iterm getInst]
            }
        }
        set input [$out_buffer findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        set length $position
        set through "no tile"
    }
    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] own_flops $position length $length inversions $length through $through"
    set index 0
    foreach name $names {
        puts $record "$chain [incr index] $name"
    }
    puts [format "stitch: chain %d, %d own flops, %d in all, %.0f um, %s inversions, through %s" \
              $chain $position $length [path_length $points] [expr {$length % 2 ? "odd" : "even"}] $through]
}
close $record

# Check that each tile scan input still hangs on its scan port, as in the RTL
set moved 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tile [dict get $tiles [expr {$chain / $tile_chains}]]
    set input [$tile findITerm "scan_in\[[expr {$chain % $tile_chains}]\]"]
    if {[$input getNet] ne [port_load_net "scan_in\[$chain\]"]} {
        puts "stitch: [$tile getName]/[[$input getMTerm] getName] is off the net of scan_in\[$chain\]"
        incr moved
    }
}
if {$moved} {
    error "stitch: $moved tile scan inputs moved off their ports"
}

# Buffer the ring's scan input, so that the port meets a buffer
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net "scan_in\[$ring_chain\]" \
    -buffer_name scan_in_buffer -net_name scan_in_net

# Place the new buffer and repair slew and load on the chains
estimate_parasitics -placement
repair_design {*}$design_repair_options
detailed_placement
check_placement -verbose

# Check that every scan input is driven
set open 0
dict for {name inst} $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    error "stitch: $open scan inputs left open"
}

save_stage stitch
