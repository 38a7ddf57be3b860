# First-error capture ECO: final layout

set corners {SS TT FF}
set ::clock_tree_built 1
source flow/hoya_bfn_eco/setup.tcl
load_stage repair
source flow/hoya_bfn/report.tcl
source $build/fill_removed.tcl
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/final

# Put back each fill cell of the frozen top that no new cell covers, then
# fill the rest of the rows around the new cells
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covered {boxes left bottom right top} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
            return 1
        }
    }
    return 0
}
set grid_step 5000
set cells_by_tile {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set gx [expr {$x0 / $grid_step}]} {$gx <= $x1 / $grid_step} {incr gx} {
        for {set gy [expr {$y0 / $grid_step}]} {$gy <= $y1 / $grid_step} {incr gy} {
            dict lappend cells_by_tile "$gx,$gy" $box
        }
    }
}
set restored 0
set dropped 0
foreach entry $fill_removed {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set top [expr {$y + [$master getHeight]}]
    set near {}
    for {set gx [expr {$x / $grid_step}]} {$gx <= $right / $grid_step} {incr gx} {
        for {set gy [expr {$y / $grid_step}]} {$gy <= $top / $grid_step} {incr gy} {
            if {[dict exists $cells_by_tile "$gx,$gy"]} {
                lappend near {*}[dict get $cells_by_tile "$gx,$gy"]
            }
        }
    }
    if {[covered $near $x $y $right $top]} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "final: $restored fill cells put back, $dropped covered by new cells"
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
set new_fill [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FILL_*]]
puts "final: $new_fill fill cells added around the new cells"
check_placement -verbose

# Stop on an unplaced cell, a supply pin on no net or a signal net without wires
set unplaced 0
set open_supply 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        puts "final: [$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "final: net [$net getName] has no wires"
    }
}
puts "final: $unplaced unplaced cells, $open_supply supply pins on no net, $unrouted signal nets without wires"
if {$unplaced || $open_supply || $unrouted} {
    error "final: the ECO layout is incomplete"
}

# Check the routing rules and stop on any marker
drt::check_drc -output_file $build/reports/final_drc.rpt
set report [open $build/reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "final: $markers routing rule markers"

# Write the layout and netlist that sign-off and the GDS merge read
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/final/$design.v
puts "final: $build/final/$design.def, .odb and .v"
if {$markers} {
    error "final: $markers routing rule markers in $build/reports/final_drc.rpt"
}

# Report the clocks at every corner on extracted wires, and stop where a
# port register lies farther from the registers' mean than the skew bar
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc
report_clocks final
set file [open $build/reports/final_clocks.txt]
set text [read $file]
close $file
set found 0
foreach {line corner skew} [regexp -all -inline -line {^(\S+) core_clk .* port_register_skew_ps ([\d.]+)} $text] {
    incr found
    if {$skew > $port_skew_bar} {
        error "final: a port register lies $skew ps from the mean at $corner, over the $port_skew_bar ps bar"
    }
}
if {$found != [llength $corners]} {
    error "final: $found of [llength $corners] corners in $build/reports/final_clocks.txt"
}
puts "final: every port register within $port_skew_bar ps of the mean at [join $corners {, }]"
