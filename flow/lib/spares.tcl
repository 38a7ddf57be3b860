# Spare cell groups

# Cells of a group by kind, master stem and row of the group. The AND-OR
# cell serves as the 2:1 mux with one of the spare inverters on its
# select, since the library has no mux.
set spare_cells {
    flop0 SDFHx1 0
    flop1 SDFHx1 0
    tielo TIELOx1 0
    tiehi TIEHIx1 0
    inv0 INVx1 1
    inv1 INVx1 1
    buf0 BUFx2 1
    buf1 BUFx2 1
    nand0 NAND2x1 1
    nand1 NAND2x1 1
    nor0 NOR2x1 1
    nor1 NOR2x1 1
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    ao22 AO22x1 1
}

# Tie the NAND and AOI inputs high and every other input low, so that
# either gate can also stand in as an inverter.
set spare_high_kinds {nand0 nand1 aoi22}

# Name of a clock gate as the settings write it: clone prefix off, every
# other character an underscore
proc spare_gate_name {inst} {
    regsub {^clone_\d+_} [$inst getName] {} name
    regsub -all {[^A-Za-z0-9]} $name _ name
    return $name
}

# Leaf clock gates, those whose gated clock drives scan flops and no
# other gate, that match a pattern of the first list and none of the second
proc spare_leaf_gates {included excluded} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [spare_gate_name $inst]
        set taken 0
        foreach pattern $included {
            if {[string match $pattern $name]} { set taken 1 }
        }
        foreach pattern $excluded {
            if {[string match $pattern $name]} { set taken 0 }
        }
        if {!$taken} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set flops 0
        set gated 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master]} { incr flops }
            if {[string match ICG* $master] && [$iterm getInst] ne $inst} { incr gated }
        }
        if {$flops && !$gated} {
            set box [$inst getBBox]
            lappend gates [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $net]
        }
    }
    if {![llength $gates]} { error "spares: no leaf clock gate to clock the spare flops" }
    return $gates
}

# Spans of each row that fixed and held cells, macros and blockages take,
# by the row's lower edge
proc spare_taken_spans {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set spans {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach box $boxes {
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
                dict lappend spans [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $spans
}

# First free start of a run of the given width in a row, searched outward
# from the wanted start, or "" where none lies within the reach
proc spare_free_start {row want width spans reach} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    if {[dict exists $spans [$box yMin]]} { set taken [dict get $spans [$box yMin]] }
    set origin [$box xMin]
    set base [expr {$origin + (($want - $origin) / $site) * $site}]
    for {set step 0} {$step <= $reach} {incr step} {
        foreach sign {1 -1} {
            set x [expr {$base + $sign * $step * $site}]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set clear 1
            foreach span $taken {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set clear 0
                    break
                }
            }
            if {$clear} { return $x }
        }
    }
    return ""
}

# Place one group of spare cells at a point, in two neighbouring rows,
# fixed, with its inputs tied and its flops on the nearest leaf gate, and
# return its record
proc place_spare_group {index x y where vt gates spans_name} {
    global spare_cells spare_high_kinds
    upvar $spans_name spans
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Find the rows: the one nearest the point and the one above it, or
    # the one below at the top edge.
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && [$box xMax] >= $x} { lappend rows [list [$box yMin] $row] }
    }
    set rows [lsort -integer -index 0 $rows]
    set nearest 0
    set distance inf
    for {set i 0} {$i < [llength $rows]} {incr i} {
        set gap [expr {abs([lindex $rows $i 0] - $y)}]
        if {$gap < $distance} {
            set distance $gap
            set nearest $i
        }
    }
    if {$nearest == [llength $rows] - 1} { incr nearest -1 }
    set pair [list [lindex $rows $nearest 1] [lindex $rows [expr {$nearest + 1}] 1]]

    # Create the cells.
    set prefix "spare_g$index"
    set members {0 {} 1 {}}
    foreach {kind stem level} $spare_cells {
        set vt_name [expr {[string match SDFH* $stem] ? "L" : $vt}]
        set master [$db findMaster ${stem}_ASAP7_75t_$vt_name]
        if {$master eq "NULL"} { error "spares: no master ${stem}_ASAP7_75t_$vt_name" }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        dict lappend members $level [list $kind $inst [$master getWidth]]
    }

    # Lay each row's cells side by side on free sites.
    set cells {}
    foreach level {0 1} {
        set row [lindex $pair $level]
        set width 0
        foreach member [dict get $members $level] { incr width [lindex $member 2] }
        set start [spare_free_start $row [expr {$x - $width / 2}] $width $spans 2000]
        if {$start eq ""} { error "spares: no free sites for $prefix near ($x, $y)" }
        set row_y [[$row getBBox] yMin]
        dict lappend spans $row_y [list $start [expr {$start + $width}]]
        foreach member [dict get $members $level] {
            lassign $member kind inst cell_width
            $inst setOrient [$row getOrient]
            $inst setLocation $start $row_y
            $inst setPlacementStatus LOCKED
            incr start $cell_width
            dict set cells $kind $inst
        }
    }

    # Tie the inputs.
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [[dict get $cells tielo] findITerm L] connect $low
    [[dict get $cells tiehi] findITerm H] connect $high
    foreach {kind inst} $cells {
        if {[string match flop* $kind] || [string match tie* $kind]} continue
        set net [expr {$kind in $spare_high_kinds ? $high : $low}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
    }

    # Clock the flops from the nearest leaf gate, with its flops' scan
    # enable. The scan input stays open for the stitch.
    set best {}
    set best_distance inf
    foreach gate $gates {
        set gap [expr {abs([lindex $gate 0] - $x) + abs([lindex $gate 1] - $y)}]
        if {$gap < $best_distance} {
            set best_distance $gap
            set best $gate
        }
    }
    lassign $best gate_x gate_y gate clock
    set enable ""
    foreach iterm [$clock getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set enable [[[$iterm getInst] findITerm SE] getNet]
            break
        }
    }
    foreach kind {flop0 flop1} {
        set flop [dict get $cells $kind]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm D] connect $low
        [$flop findITerm SE] connect $enable
    }

    # Keep the repairs off the spare logic and its ties.
    foreach {kind inst} $cells {
        if {![string match flop* $kind]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set box [[dict get $cells flop0] getBBox]
    return [list $prefix $where [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [$gate getName] [$clock getName] [dict size $cells]]
}

# Place a group at each point {x y where} (in microns), and record them.
# The spare flops hang on the nearest leaf gate whose name, as the settings
# write it, matches an included pattern and no excluded one.
proc place_spares {points vt included excluded report} {
    set gates [spare_leaf_gates $included $excluded]
    set spans [spare_taken_spans]
    set records {}
    set index 0
    foreach point $points {
        lassign $point x y where
        lappend records [place_spare_group $index [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $where $vt $gates spans]
        incr index
    }
    global_connect

    # Record each group and each cell's master and area.
    set block [ord::get_db_block]
    set area 0.0
    set count 0
    set file [open $report w]
    foreach record $records {
        lassign $record prefix where x y gate clock cells
        puts $file [format "group %s at %.3f %.3f in %s clocked by %s net %s" $prefix $x $y [join $where _] $gate $clock]
    }
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]]} continue
        set master [$inst getMaster]
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        puts $file [format "cell %s %s %.5f" [$inst getName] [$master getName] $cell_area]
        set area [expr {$area + $cell_area}]
        incr count
    }
    puts $file [format "spare_groups %d" [llength $records]]
    puts $file [format "spare_cells %d" $count]
    puts $file [format "spare_area_um2 %.2f" $area]
    close $file
    puts [format "spares: %d groups, %d cells, %.2f um2" [llength $records] $count $area]
    return $records
}

# Points of a regular grid over a box in microns, about the pitch apart,
# each in the middle of its cell of the grid
proc spare_grid {x0 y0 x1 y1 pitch where} {
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                                 [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}] $where]
        }
    }
    return $points
}

# Count and area of the spare cells, and of the others that are not taps
# or fill, in the block
proc spare_figures {} {
    set figures {spare_cells 0 spare_area 0.0 cells 0 area 0.0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set kind [expr {[string match spare_g* [$inst getName]] ? "spare_" : ""}]
        dict incr figures ${kind}cells
        dict set figures ${kind}area [expr {[dict get $figures ${kind}area] + $area}]
    }
    return $figures
}
