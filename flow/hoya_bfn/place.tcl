# Block top placement

source flow/hoya_bfn/setup.tcl
load_stage scan

set block [ord::get_db_block]

# Lay each tile's error delay line along the south band under its tile
# Every line register feeds the line gate's enable beside the flags, which would else pull all 56 of
# them into the south-west corner, and a fence around them upsets global placement of the whole band.
# Line k starts under tile k's error pin and walks west in the band's middle row, held there through
# global placement.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tiles_bottom [[[$block findInst u_tile0] getBBox] yMin]
set band_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] < $tiles_bottom} { lappend band_rows [list [[$row getBBox] yMin] $row] }
}
set line_row [lindex [lsort -integer -index 0 $band_rows] [expr {[llength $band_rows] / 2}] 1]
set row_box [$line_row getBBox]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getBBox] yMin] == [$row_box yMin]} { lappend taps [$inst getBBox] }
}
set line_registers {}
for {set k 0} {$k < 7} {incr k} {
    set tile [$block findInst u_tile$k]
    set pin_box [[$tile findITerm err_o] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set depth [expr {2 * (7 - $k)}]
    set step [expr {($pin_x - [[$tile getBBox] xMin]) / ($depth + 1)}]
    for {set j 0} {$j < $depth} {incr j} {
        set bit [expr {$k * (15 - $k) + $j}]
        set inst [$block findInst "u_err_flags.line_q\\\[$bit\\\]\$_DFF_P_"]
        if {$inst eq "NULL"} { error "place: no error line register $bit" }
        set width [[$inst getMaster] getWidth]
        set x [expr {[$row_box xMin] + ($pin_x - ($j + 1) * $step - [$row_box xMin]) / $site_width * $site_width}]
        foreach tap $taps {
            if {[$tap xMax] > $x && [$tap xMin] < $x + $width} { set x [$tap xMax] }
        }
        $inst setOrient [$line_row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend line_registers $inst
    }
}
puts "place: [llength $line_registers] error line registers laid under their tiles"

# Buffer every port that switches
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -density $place_density

# Fix groups of spare cells about 32 um apart along the south band and the
# west and east register columns, and one beside each of the ring and error
# units. At 40 um the groups would take 0.7% of the top's cell area, against
# the tile's 0.9%. The spare flops take the nearest leaf gate but for the
# columns' data gates, on which sign-off's equivalence check left them
# undecided. The column groups so hang on the columns' valid gates, which
# are clocked ahead with the data gates, since the next gates lie up to
# 65 um away and would stretch their leaf nets along the columns.
source flow/lib/spares.tcl
set core [$block getCoreArea]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfn_tile"} { lappend tile_boxes [$inst getBBox] }
}
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set tiles_x0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box xMin }]]]
set tiles_y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box yMin }]]]
set tiles_x1 [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box xMax }]]]
set tiles_y1 [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box yMax }]]]

set unit_points {}
foreach {unit where} {u_config_ring* ring u_err_flags* error} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $unit [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} { error "place: no cells of $unit for its spares" }
    lappend unit_points [list [ord::dbu_to_microns [expr {round($x / $count)}]] \
                             [ord::dbu_to_microns [expr {round($y / $count)}]] $where]
}

# Leave out band points that fall beside a unit's group.
set spare_points {}
foreach point [spare_grid $core_x0 $core_y0 $core_x1 $tiles_y0 32.0 south] {
    set near 0
    foreach unit $unit_points {
        if {abs([lindex $point 0] - [lindex $unit 0]) + abs([lindex $point 1] - [lindex $unit 1]) < 15.0} { set near 1 }
    }
    if {!$near} { lappend spare_points $point }
}
lappend spare_points {*}[spare_grid $core_x0 $tiles_y0 $tiles_x0 $tiles_y1 32.0 west] \
    {*}[spare_grid $tiles_x1 $tiles_y0 $core_x1 $tiles_y1 32.0 east] {*}$unit_points
file mkdir $build/reports
place_spares $spare_points L * {u_edge_*_g_word_*} $build/reports/spares.txt

# Repair slew and load, the scan enable's tree included, which case
# analysis would else leave unbuffered.
estimate_parasitics -placement
repair_design {*}$design_repair_options
repair_timing -setup

# Repair again the slews that timing repair's new buffers left
repair_design {*}$design_repair_options
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

# Count the top's own cells, without the tiles, memories, taps and spares
set own 0
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match spare_g* [$inst getName]]} continue
    incr own
    set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $build/reports/place_summary.txt w]
puts $summary "own_cells $own"
puts $summary [format "own_cell_area_um2 %.1f" $own_area]
set spare [spare_figures]
puts $summary [format "spare_cells %d, %.1f um2, %.2f%% of the own cell area" [dict get $spare spare_cells] \
    [dict get $spare spare_area] [expr {100.0 * [dict get $spare spare_area] / $own_area}]]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
close $summary
puts [format "place: %d own cells, %.1f um2" $own $own_area]

save_stage place
