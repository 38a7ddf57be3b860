# Stage tile placement

source flow/bfn_tile/setup.tcl
load_stage scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Collect the registers and clock gates of the exchange by name, each with
# the word at whose pins it belongs: west registers and the park chains of
# the same output on the west side, east registers on the east side.
set guided {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_(west|east)\.g_word\[(\d+)\]\.(.)} $name -> side word kind]} {
        set order [expr {$kind eq "u" ? 1 : 0}]
        set kind boundary
    } elseif {[regexp {^u_(west|east)\.g_group\[(\d+)\]\.valid_q\[(\d+)\]} $name -> side group bit]} {
        set word [expr {16 * $group + $bit}]
        set order 0
        set kind boundary
    } elseif {[regexp {^u_(west|east)\.g_group\[(\d+)\]\.u_valid_gate} $name -> side group]} {
        set word [expr {16 * $group + 8}]
        set order 1
        set kind boundary
    } elseif {[regexp {^g_park\[(\d+)\]\.(.)} $name -> word kind]} {
        set side west
        set order [expr {$kind eq "u" ? 3 : 2}]
        set kind park
    } else {
        continue
    }
    lappend guided [list $side $word $order $name $inst $kind]
}
puts "place: [llength $guided] registers and clock gates of the exchange"

# Lay them into the rows in word order, from the west edge and from the
# east edge, with each side's rows equally full, so that word w sits at the
# height of its pins. A gap after each cell leaves room for its logic.
set taps {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend taps [$inst getBBox] }
}
foreach side {west east} {
    set cells [lsearch -all -inline -index 0 $guided $side]
    set cells [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $cells]]]
    set length 0
    foreach cell $cells { incr length [[[lindex $cell 4] getMaster] getWidth] }
    set per_row [expr {double($length) / [llength $rows]}]
    set row_index 0
    set filled 0
    foreach cell $cells {
        set inst [lindex $cell 4]
        set width [[$inst getMaster] getWidth]
        if {$filled + $width / 2 > $per_row * ($row_index + 1) && $row_index < [llength $rows] - 1} {
            incr row_index
        }
        set row [lindex $rows $row_index]
        set box [$row getBBox]
        if {![info exists edge($side,$row_index)]} {
            set edge($side,$row_index) [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
        }

        # Step over the taps of the row.
        while 1 {
            set x [expr {$side eq "west" ? $edge($side,$row_index) : $edge($side,$row_index) - $width}]
            set clear 1
            foreach tap $taps {
                if {[$tap yMin] == [$box yMin] && [$tap xMax] > $x && [$tap xMin] < $x + $width} {
                    set edge($side,$row_index) [expr {$side eq "west" ? [$tap xMax] : [$tap xMin]}]
                    set clear 0
                }
            }
            if {$clear} break
        }

        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        set gap [expr {round($width * $register_gap / $site_width) * $site_width}]
        set edge($side,$row_index) [expr {$side eq "west" ? $x + $width + $gap : $x - $gap}]
        incr filled $width
    }
}

# Hold the boundary registers beside their pins through global placement,
# and let the park chains start beside their switch. Holding the parks
# too costs about a fifth more wire and crowds the west half's routes.
foreach cell $guided {
    set held [expr {[lindex $cell 5] eq "boundary" || $hold_parks}]
    [lindex $cell 4] setPlacementStatus [expr {$held ? "FIRM" : "PLACED"}]
}

# Hold the staging write register under its pins in the top rows, since its
# outputs leave the tile within 180 ps of the clock. Neighbouring bits take
# different rows.
set top_rows [lrange $rows end-5 end]
set write_register {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_lane_select\.write_q\[(\d+)\]} $name -> bit]} continue
    set pin [[lindex [[$block findBTerm "stg_wdata_o\[$bit\]"] getBPins] 0] getBBox]
    set row [lindex $top_rows [expr {$bit % [llength $top_rows]}]]
    set x [expr {[[$row getBBox] xMin] + ([$pin xMin] - [[$inst getMaster] getWidth] / 2 - [[$row getBBox] xMin]) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend write_register $inst
}

# Put the root clock gate at the south-centre, in the second row above the
# clock pin, on the first sites that no tap holds.
set root [$block findInst u_decode.u_root_gate.u_icg]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set row [lindex $rows 1]
set row_box [$row getBBox]
set root_width [[$root getMaster] getWidth]
set x [expr {[$row_box xMin] + ([$clock_pin xMin] - $root_width / 2 - [$row_box xMin]) / $site_width * $site_width}]
foreach tap $taps {
    if {[$tap yMin] == [$row_box yMin] && [$tap xMax] > $x && [$tap xMin] < $x + $root_width} {
        set x [$tap xMax]
    }
}
$root setOrient [$row getOrient]
$root setLocation $x [$row_box yMin]
$root setPlacementStatus FIRM

# Buffer the inputs, and each output that a register or logic gate drives,
# so that every port meets a buffer or inverter. The clock and the scan
# enable, which is held by case analysis, are left out.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
set output_buffers 0
foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -of_objects $port]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set cell [get_lib_cells -of_objects $driver]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -buffer_name port_buffer -net_name port_net
    incr output_buffers
}
puts "place: $output_buffers outputs buffered"

# Place the logic among the registers, from their places.
global_placement -incremental -timing_driven -density $place_density

# Fix groups of spare cells on a grid of about 20 um over the core. Their
# flops hang on the park gates alone. The tree clocks the west gates early,
# and on the east and lane gates sign-off's equivalence check left one
# spare flop of each group undecided.
source flow/lib/spares.tcl
file mkdir $build/reports
set spare_points [spare_grid [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
                      [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]] 20.0 core]
place_spares $spare_points L {g_park_*_u_park_u_gate_*} {} $build/reports/spares.txt

# Free the held registers for repair and legalization.
foreach cell $guided { [lindex $cell 4] setPlacementStatus PLACED }
foreach inst $write_register { $inst setPlacementStatus PLACED }

# Repair slew and load, the scan enable's tree included, which case
# analysis would else leave unbuffered.
estimate_parasitics -placement
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# timing reports
estimate_parasitics -placement
file mkdir $build/reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $build/reports/place_setup.txt
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} \
    -to [all_registers -data_pins] > $build/reports/place_setup_registers.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.txt
report_checks -path_delay max -to [$root getName]/ENA -digits 1 -fields {slew cap fanout} > $build/reports/place_root_enable.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

# Measure how far the exchange's registers lie from their words.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach kind {west east park} {
    set total($kind) 0
    set inside($kind) 0
    set offsets($kind) {}
}
foreach cell $guided {
    lassign $cell side word order name inst
    set kind [expr {[string match g_park* $name] ? "park" : $side}]
    set box [$inst getBBox]
    set pin [[lindex [[$block findBTerm "west_valid_i\[$word\]"] getBPins] 0] getBBox]
    incr total($kind)
    if {(([$box xMin] + [$box xMax]) / 2 > $middle) == ($side eq "east")} { incr inside($kind) }
    lappend offsets($kind) [expr {abs(([$box yMin] + [$box yMax]) / 2 - [$pin yMin]) / 1000.0}]
}

# Count cells by threshold, spares apart, and hold SLVT to a quarter of them.
set count(all) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_g* [$inst getName]]} continue
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    incr count(all)
    incr count($vt)
}

# summary
set lines [list "cells $count(all)"]
foreach vt {L R SL} {
    lappend lines [format "vt_%s %d %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $count(all)}]]
}
set spare [spare_figures]
set cell_area [expr {[rsz::design_area] * 1e12 - [dict get $spare spare_area]}]
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "spare_cells %d, %.1f um2, %.2f%% of the cell area" [dict get $spare spare_cells] \
    [dict get $spare spare_area] [expr {100.0 * [dict get $spare spare_area] / $cell_area}]]
lappend lines [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
lappend lines [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
lappend lines [format "root_enable_slack_ps %.1f" [get_property [get_pins [$root getName]/ENA] slack_max]]
foreach kind {west east park} {
    set sorted [lsort -real $offsets($kind)]
    lappend lines [format "%s_registers %d, %.1f%% on their side, height offset median %.2f um, largest %.2f um" \
        $kind $total($kind) [expr {100.0 * $inside($kind) / $total($kind)}] \
        [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}
set summary [open $build/reports/place_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts "place: [join $lines "\nplace: "]"

# Find endpoints without constraints, but for the scan inputs, which stay
# open until the chains are stitched, and supply pins without a net.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> pin] && ![string match */SI $pin]} {
        lappend unconstrained $pin
    }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}

save_stage place

# checks
set faults {}
if {$count(SL) > $count(all) / 4} {
    lappend faults "SLVT holds $count(SL) of $count(all) cells, over a quarter"
}
if {[llength $unconstrained]} {
    lappend faults "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins without a net"
}
if {[llength $faults]} {
    error "place: [join $faults {; }]"
}
puts "place: checks passed"
