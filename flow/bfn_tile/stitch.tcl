# Stage tile scan chains

source flow/bfn_tile/setup.tcl
load_stage place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains 4

# Collect the scan flops with their centres in microns, grouped by the
# clock gate that drives them.
set flops {}
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
    lappend flops $flop
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $flop
}
set count [llength $flops]
puts "stitch: $count scan flops behind [dict size $groups] clock gates into $chains chains"

# Stand each gate's group at the centre of its flops.
set centres {}
dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
        set x [expr {$x + [lindex $flop 0]}]
        set y [expr {$y + [lindex $flop 1]}]
    }
    set west [string match u_west.* [[lindex $members 0 2] getName]]
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members $west]
}

# Order items upward or downward as a serpentine over bands of the given
# height, turning at each band's end.
proc serpentine {items band direction} {
    set bands {}
    foreach item $items {
        dict lappend bands [expr {int(floor([lindex $item 1] / $band))}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {!$east} { set row [lreverse $row] }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# Walk the flops of each group in turn, each time to the nearest one left,
# starting from the flop nearest the last one of the group before.
proc walk {groups} {
    set order {}
    set x 0.0
    set y 0.0
    foreach group $groups {
        set left [lindex $group 2]
        while {[llength $left]} {
            set best 0
            set best_distance inf
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            lappend order $flop
            lassign $flop x y
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Manhattan length of a chain from its first to its last flop.
proc chain_length {flops} {
    set length 0.0
    set previous {}
    foreach flop $flops {
        if {[llength $previous]} {
            set length [expr {$length + abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
        }
        set previous $flop
    }
    return $length
}

# Cut the tile into four strips of about equal flop count, west to east, on
# whole groups, so that the flops of one gate follow each other and most
# shift paths stay within one gated clock, which needs no hold repair. Each
# chain runs north through the west half of its strip and back south through
# the east half, so that both of its ends lie near the scan pins at the
# south-centre. The band height is the one of a few row multiples that
# gives the shortest chains.
#
# A strip that holds west registers runs north through its west groups alone
# and back south through the others instead. The west registers are clocked
# earlier than the rest, and each shift hop from one of them into another
# group loses that much hold, so each chain makes one such hop at most.
set by_x [lsort -real -index 0 $centres]
set strips {}
set strip {}
set filled 0
foreach group $by_x {
    lappend strip $group
    incr filled [llength [lindex $group 2]]
    if {$filled >= ([llength $strips] + 1) * $count / $chains && [llength $strips] < $chains - 1} {
        lappend strips $strip
        set strip {}
    }
}
lappend strips $strip

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set best_length inf
foreach rows {4 8 12 16 24} {
    set band [expr {$rows * $row_height}]
    set orders {}
    set total 0.0
    foreach strip $strips {
        set west [lsearch -all -inline -index 3 $strip 1]
        if {[llength $west]} {
            set order [walk [concat [serpentine $west $band up] \
                                    [serpentine [lsearch -all -inline -index 3 $strip 0] $band down]]]
        } else {
            set half [expr {[llength $strip] / 2}]
            set order [walk [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band up] \
                                    [serpentine [lrange $strip $half end] $band down]]]
        }
        lappend orders $order
        set total [expr {$total + [chain_length $order]}]
    }
    puts [format "stitch: bands of %d rows give %.0f um of chain" $rows $total]
    if {$total < $best_length} {
        set best_length $total
        set best_rows $rows
        set best_orders $orders
    }
}
puts [format "stitch: bands of %d rows taken" $best_rows]

# Connect each flop's scan input to the output of the one before it, the
# first to scan_in and the last to the buffer that drives scan_out. The
# scan flop has only QN, so every flop inverts the shifted bit.
set record [open $build/scan_chains.txt w]
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $best_orders $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order] inversions [llength $order]"
    set position 0
    foreach cell $order {
        set inst [lindex $cell 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_net_${chain}_$position"]
        }
        set previous [$output getNet]
        incr position
        puts $record "$chain $position [$inst getName]"
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
    }
    set input [$out_buffer findITerm A]
    lappend tie_nets [$input getNet]
    $input disconnect
    $input connect $previous
    puts [format "stitch: chain %d, %d flops, %.0f um, %s inversions (%s)" $chain $position \
        [chain_length $order] $position [expr {$position % 2 ? "odd" : "even"}]]
}
close $record

# Remove the tie cells that held the scan outputs low.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] > 1} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}

# Buffer the scan inputs, so that each port meets a buffer.
for {set chain 0} {$chain < $chains} {incr chain} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net "scan_in\[$chain\]" \
        -buffer_name scan_in_buffer -net_name scan_in_net
}

# Place the new buffers and repair slew and load.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Check that every scan input is driven.
set open 0
foreach cell $flops {
    if {[[[lindex $cell 2] findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} { error "stitch: $open scan inputs left open" }

save_stage stitch
