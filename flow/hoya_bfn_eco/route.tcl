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
set new_flops {}
foreach inst $created {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set held [$scan_enable isDoNotTouch]
        $scan_enable setDoNotTouch 0
        [$inst findITerm SE] connect $scan_enable
        $scan_enable setDoNotTouch $held
        lappend new_flops $inst
    }
}

# Place the new cells in free sites near their units
set place_start [clock seconds]
detailed_placement
set farthest 0.0
foreach cell $eco_cells inst $created {
    lassign $cell name master x y
    lassign [$inst getLocation] left bottom
    set distance [expr {abs($left / double($dbu) - $x) + abs($bottom / double($dbu) - $y)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco route: new cells placed in %d s, farthest %.1f um from its unit" \
          [expr {[clock seconds] - $place_start}] $farthest]
dict for {name status} $frozen_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
check_placement -verbose

# Stitch the new flops into the chain ahead of an existing register
# The new flops enter in a nearest-neighbour order from that register's scan
# source, each synchronizer's first stage directly ahead of its second.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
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
proc stitch_ahead {flops pattern} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [centre_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [llength $flops]}]
    set middle_y [expr {$sum_y / [llength $flops]}]

    # Prefer a register that starts its chain, then the nearest
    set entry ""
    set best ""
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [lsearch -exact $flops $inst] >= 0} continue
        set from_port [llength [[[$inst findITerm SI] getNet] getBTerms]]
        lassign [centre_of $inst] x y
        set rank [list [expr {$from_port ? 0 : 1}] [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0]
            || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
            set best $rank
            set entry $inst
        }
    }
    if {$entry eq ""} {
        error "eco route: no register matches $pattern"
    }
    set source [[$entry findITerm SI] getNet]
    lassign [source_place $source] x y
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
            set order [concat $order [list $pick $second]]
            set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $left $pick] $second]
            lassign [centre_of $second] x y
        } else {
            lappend order $pick
            set left [lsearch -all -inline -not -exact $left $pick]
            lassign [centre_of $pick] x y
        }
    }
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
set core_flops [lmap inst $new_flops {expr {[string match u_config_ring.err_first_q* [$inst getName]] ? [continue] : $inst}}]
set ring_flops [lmap inst $new_flops {expr {[string match u_config_ring.err_first_q* [$inst getName]] ? $inst : [continue]}}]
set stitched [list [stitch_ahead $core_flops $core_chain_entry] [stitch_ahead $ring_flops $ring_chain_entry]]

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
