# First-error capture ECO: new cells into the routed top

set corners {SS FF}
set ::clock_tree_built 1
source flow/hoya_bfn_eco/setup.tcl
puts "eco route: frozen top $frozen_build/final/hoya_bfn.odb"
read_db $frozen_build/final/hoya_bfn.odb
read_sdc $sdc
source flow/lib/rc.tcl
source $plan
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Take the fill out and record it, so that the final stage puts back each
# fill cell that no new cell covers
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DECAP|FILLER)} $master]} {
        lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
set file [open $build/fill_removed.tcl w]
puts $file "set fill_removed {"
foreach entry $fill {
    puts $file "    {$entry}"
}
puts $file "}"
close $file
puts "eco route: [llength $fill] fill cells taken out"

global_route -start_incremental

# Lock every cell of the frozen top, so that only new cells move
set frozen_status {}
foreach inst [$block getInsts] {
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# Create the new registers, gates and copied logic beside their units
set created {}
set count 0
foreach cell $eco_cells {
    lassign $cell name master x y region origin
    if {[regexp {^(INV|BUF)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> kind drive suffix flavour]
        && [string match eco_cell_* $name] && $drive > [dict get $copy_drive_limit $kind]} {
        set master ${kind}x[dict get $copy_drive_limit $kind]_$flavour
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco route: cannot create $name as $master"
    }
    set column [expr {$count % 12 - 6}]
    set row [expr {($count / 12) % 12 - 6}]
    $inst setLocation [expr {round(($x + $column * 0.9) * $dbu)}] [expr {round(($y + $row * 0.27) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$region ne ""} {
        [$block findRegion $region] addInst $inst
    }
    lappend created $inst
    incr count
}
puts "eco route: $count cells created"

# Move the changed inputs to their new logic, then wire every new cell
# A frozen net keeps its dont_touch mark, which it drops only while a pin
# moves.
foreach entry $eco_disconnect {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}
set new_nets {}
foreach entry $eco_connect {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net_name
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}
puts "eco route: [llength $eco_connect] pins wired, [llength $new_nets] new nets, [llength $eco_disconnect] inputs moved"

# Remove the cells that the moved inputs leave without loads
set removed_nets {}
foreach name $eco_remove {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend removed_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
foreach net $removed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco route: [llength $eco_remove] cells without loads removed"

# Size the new clock gates to their registers
foreach inst $created {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set size [expr {$loads <= 8 ? 2 : ($loads <= 24 ? 3 : 5)}]
    $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_L]
    puts "eco route: [$inst getName] drives $loads clock pins as ICGx$size"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc middle_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Give the new clock sinks a leaf of their own
# The plan hangs them on an existing leaf of the register tree, whose buffer
# then drives eight more clock pins, comes 3 ps later, and takes that from
# the hold of the frozen registers on it. A copy of the leaf's buffer on the
# leaf's parent net drives them instead, behind delay buffers. The port
# budgets count from the register nearest the mean of all registers, and
# new registers near or ahead of that mean pull it earlier and take hold
# from the ports (run record 022), so the new registers are clocked late.
set leaf_nets {}
foreach inst $created {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaf_nets [$net getName] $clock
        }
    }
}
set count 0
dict for {net_name clocks} $leaf_nets {
    set net [$block findNet $net_name]
    set leaf_driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    for {set level 1} {$level < $clock_levels_up} {incr level} {
        set upper ""
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set upper [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$upper eq "" || $upper eq "NULL"} break
        set parent $upper
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] eco_clock_leaf_$count]
    set leaf [odb::dbNet_create $block eco_clock_$count]
    set held [list [$parent isDoNotTouch] [$net isDoNotTouch]]
    foreach frozen_net [list $parent $net] {
        $frozen_net setDoNotTouch 0
    }
    set feed $parent
    set delays {}
    foreach cell $clock_delay_cells {
        set delay [odb::dbInst_create $block [$db findMaster $cell] eco_clock_delay_${count}_[llength $delays]]
        set delayed [odb::dbNet_create $block eco_clock_delayed_${count}_[llength $delays]]
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delayed
        $delayed setSigType CLOCK
        lappend new_nets [$delayed getName]
        lappend delays $delay
        set feed $delayed
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    foreach clock $clocks {
        $clock disconnect
        $clock connect $leaf
    }
    foreach frozen_net [list $parent $net] mark $held {
        $frozen_net setDoNotTouch $mark
    }
    $leaf setSigType CLOCK
    lassign [middle_of [lmap clock $clocks {$clock getInst}]] x y
    foreach inst [concat $delays [list $buffer]] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend created $inst
    }
    lappend new_nets [$leaf getName]
    puts "eco route: [llength $clocks] clock pins from $net_name moved to a copy of [$leaf_driver getName] on [$parent getName]"
    incr count
}

# Give the new flops the scan enable of the new gates
set scan_enable ""
foreach inst $created {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable eq ""} {
    error "eco route: no new clock gate gives the scan enable"
}
# A buffer of their own drives them, so that the frozen scan enable net
# gains one load, and a net of 95 scan enables keeps its slew
set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] eco_scan_enable_buffer]
set buffered [odb::dbNet_create $block eco_scan_enable]
set held [$scan_enable isDoNotTouch]
$scan_enable setDoNotTouch 0
foreach inst $created {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
    }
}
[$buffer findITerm A] connect $scan_enable
$scan_enable setDoNotTouch $held
[$buffer findITerm Y] connect $buffered
lappend new_nets eco_scan_enable
set new_flops {}
set enabled {}
foreach inst $created {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
        [$inst findITerm SE] connect $buffered
        lappend enabled $inst
    }
    if {[string match SDF* $master]} {
        lappend new_flops $inst
    }
}
set sum_x 0
set sum_y 0
foreach inst $enabled {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
$buffer setLocation [expr {$sum_x / [llength $enabled]}] [expr {$sum_y / [llength $enabled]}]
$buffer setPlacementStatus PLACED
lappend created $buffer

# Place the new cells in free sites near their units
set place_start [clock seconds]
detailed_placement
set farthest 0.0
foreach cell $eco_cells inst [lrange $created 0 [llength $eco_cells]-1] {
    lassign $cell name master x y
    lassign [$inst getLocation] left bottom
    set distance [expr {abs($left / double($dbu) - $x) + abs($bottom / double($dbu) - $y)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco route: new cells placed in %d s, farthest %.1f um from its unit" \
          [expr {[clock seconds] - $place_start}] $farthest]

# Split a new gate with more registers than the fanout into copies, each
# over the registers nearest it in x, so that its clock comes out near the
# tree's leaves and the scan hops into its registers keep their hold
set clones {}
foreach inst $created {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set copies [expr {int(ceil([llength $sinks] / double($clock_gate_fanout)))}]
    if {$copies < 2} continue
    set sinks [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [centre_of [$iterm getInst]] 0]}]]
    set share [expr {int(ceil([llength $sinks] / double($copies)))}]
    for {set copy 1} {$copy < $copies} {incr copy} {
        set name "[$inst getName]_copy$copy"
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$clone findITerm $pin] connect $net
            $net setDoNotTouch $held
        }
        set net [odb::dbNet_create $block "eco_gated_[$inst getName]_$copy"]
        [$clone findITerm GCLK] connect $net
        lappend new_nets [$net getName]
        set moved [lrange $sinks [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
        foreach entry $moved {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [middle_of [lmap entry $moved {[lindex $entry 0] getInst}]] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        lappend clones $clone
    }
    puts "eco route: [$inst getName] split into $copies gates of up to $share registers"
}
if {[llength $clones]} {
    detailed_placement
    set created [concat $created $clones]
}
foreach inst $created {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set size [expr {$loads <= 8 ? 2 : ($loads <= 24 ? 3 : 5)}]
    $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_L]
    puts "eco route: [$inst getName] drives $loads clock pins as ICGx$size"
}
dict for {name status} $frozen_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
check_placement -verbose

# Stitch the new flops into chains ahead of existing registers
# The scan check holds every core chain within 1% of an even split, so the
# core flops are cut into groups, each taking the chain whose register lies
# nearest the group. Within a group the flops enter in a nearest-neighbour
# order, each synchronizer's first stage directly ahead of its second.
proc source_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre_of [$iterm getInst]]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc neighbour_order {flops x y} {
    set block [ord::get_db_block]
    set left $flops
    set order {}
    while {[llength $left]} {
        set pick ""
        set nearest inf
        foreach inst $left {
            set name [$inst getName]
            if {[string match *sync_q* $name]} {
                set first [string map {sync_q meta_q} $name]
                if {[lsearch -exact [lmap item $left {$item getName}] $first] >= 0} continue
            }
            lassign [centre_of $inst] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set pick $inst
            }
        }
        if {[string match *meta_q* [$pick getName]]} {
            set second [$block findInst [string map {meta_q sync_q} [$pick getName]]]
            lappend order [list $pick $second]
            set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $left $pick] $second]
            lassign [centre_of $second] x y
        } else {
            lappend order [list $pick]
            set left [lsearch -all -inline -not -exact $left $pick]
            lassign [centre_of $pick] x y
        }
    }
    return $order
}
proc stitch_ahead {order entry} {
    set source [[$entry findITerm SI] getNet]
    set held [$source isDoNotTouch]
    $source setDoNotTouch 0
    [$entry findITerm SI] disconnect
    set net $source
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    [$entry findITerm SI] connect $net
    $source setDoNotTouch $held
    puts "eco route: [llength $order] flops stitched ahead of [$entry getName]"
    return [list [$entry getName] [lmap inst $order {$inst getName}]]
}

# Registers of the frozen chains, by chain, from the frozen chain list
set chain_of {}
set file [open $frozen_build/scan_chains.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name]} {
        dict set chain_of [string map {\\ {}} $name] $chain
    }
}
close $file

# Cut the core flops into groups along one nearest-neighbour tour
set core_flops [lmap inst $new_flops {expr {[string match u_config_ring.err_first_q* [$inst getName]] ? [continue] : $inst}}]
set ring_flops [lmap inst $new_flops {expr {[string match u_config_ring.err_first_q* [$inst getName]] ? $inst : [continue]}}]
set block_box [$block getDieArea]
set tour [neighbour_order $core_flops [$block_box xMin] [$block_box yMin]]
set size [expr {int(ceil([llength $core_flops] / double($core_chain_groups)))}]
set groups {}
set group {}
foreach pair $tour {
    if {[llength $group] + [llength $pair] > $size && [llength $group]} {
        lappend groups $group
        set group {}
    }
    set group [concat $group $pair]
}
lappend groups $group

# Give each group the nearest register of a core chain that no other group
# takes, never a synchronizer's second stage
set candidates {}
dict for {name chain} $chain_of {
    if {$chain >= 32 || [string match *sync_q* $name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst ne "NULL"} {
        lappend candidates [list $inst $chain]
    }
}
set used {}
set stitched {}
foreach group $groups {
    lassign [middle_of $group] x y
    set entry ""
    set best inf
    foreach candidate $candidates {
        lassign $candidate inst chain
        if {$chain in $used} continue
        lassign [centre_of $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set best $distance
            set entry $inst
            set entry_chain $chain
        }
    }
    if {$entry eq ""} {
        error "eco route: no free core chain for [llength $group] flops"
    }
    lappend used $entry_chain
    lassign [centre_of $entry] x y
    set order [concat {*}[neighbour_order $group {*}[source_place [[$entry findITerm SI] getNet]]]]
    lappend stitched [stitch_ahead $order $entry]
}

# The ring flop goes ahead of the nearest register of the ring's settings
lassign [middle_of $ring_flops] x y
set entry ""
set best inf
foreach inst [$block getInsts] {
    if {![string match $ring_chain_entry [$inst getName]] || [lsearch -exact $ring_flops $inst] >= 0} continue
    lassign [centre_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
        set best $distance
        set entry $inst
    }
}
if {$entry eq ""} {
    error "eco route: no register matches $ring_chain_entry"
}
lappend stitched [stitch_ahead $ring_flops $entry]

# Write the chain list of the ECO from the frozen one
set file [open $frozen_build/scan_chains.txt]
set lines [split [string trimright [read $file] \n] \n]
close $file
foreach pair $stitched {
    lassign $pair entry inserted
    set at -1
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name] && [string map {\\ {}} $name] eq [string map {\\ {}} $entry]} {
            set at $i
            break
        }
    }
    if {$at < 0} {
        error "eco route: $entry is on no chain of $frozen_build/scan_chains.txt"
    }
    set added [lmap name $inserted { string cat "$chain 0 " $name }]
    set lines [linsert $lines $at {*}$added]

    # Number the chain again and count its flops
    set header [lsearch -regexp $lines "^chain $chain "]
    set number 0
    for {set i [expr {$header + 1}]} {$i < [llength $lines] && ![string match "chain *" [lindex $lines $i]]} {incr i} {
        incr number
        lset lines $i [regsub {^\d+ \d+ } [lindex $lines $i] "$chain $number "]
    }
    set text [lindex $lines $header]
    regexp {own_flops (\d+) length (\d+) inversions (\d+)} $text -> own length inversions
    set grow [llength $inserted]
    regsub {own_flops \d+ length \d+ inversions \d+} $text \
        "own_flops [expr {$own + $grow}] length [expr {$length + $grow}] inversions [expr {$inversions + $grow}]" text
    lset lines $header $text
}
set file [open $build/scan_chains.txt w]
puts $file [join $lines \n]
close $file
global_connect

# Route the new and changed nets
set touched [concat $new_nets $eco_changed_nets]
foreach inst $new_flops {
    foreach pin {SI SE} {
        lappend touched [[[$inst findITerm $pin] getNet] getName]
    }
}
foreach pair $stitched {
    lappend touched [[[[$block findInst [lindex $pair 0]] findITerm SI] getNet] getName]
}
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched [$net getName]
        }
    }
}
set touched [lsort -unique $touched]
set file [open $build/reports/eco_nets.txt w]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file
puts "eco route: [llength $touched] nets to route, listed in $build/reports/eco_nets.txt"
global_route -end_incremental
set route_start [clock seconds]
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
puts "eco route: detailed route in [expr {[clock seconds] - $route_start}] s"
save_stage route
