# Block top routed repair

set corners {SS FF}
set ::clock_tree_built 1
source flow/hoya_bfn/setup.tcl
load_stage route
source flow/hoya_bfn/report.tcl

# Time the routed top on extracted wires
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_for_timing {*}$extraction
read_sdc $sdc
report_stage eco_start

# Offset of the tiles' registers from the top's own at each corner: the
# tiles' clock pins plus the latency inside the tile, less the registers'
# mean arrival
proc tile_offsets {{registers ""}} {
    global corners tile_views
    set tiles [get_pins -of_objects [get_cells -filter "ref_name == bfn_tile" *] -filter "is_clock==1"]
    set offsets {}
    foreach corner $corners {
        if {$registers eq ""} {
            set mean_arrival [mean [dict values [register_arrivals core_clk $corner]]]
        } else {
            set mean_arrival [dict get $registers $corner]
        }
        set pins [mean [lmap pin $tiles { clock_arrival $pin $corner }]]
        set inside [view_latency $tile_views/bfn_tile_$corner.lib [get_property [lindex $tiles 0] slew_max]]
        dict set offsets $corner [expr {$pins + $inside - $mean_arrival}]
    }
    return $offsets
}
proc register_means {} {
    global corners
    set means {}
    foreach corner $corners {
        dict set means $corner [mean [dict values [register_arrivals core_clk $corner]]]
    }
    return $means
}

# Route the clock nets of the given cells again, fill the rows and time
# the result on extracted wires
proc route_again {insts name} {
    global build fill_cells extraction sdc
    detailed_placement
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net setDoNotTouch 1
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/${name}_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    extract_for_timing {*}$extraction
    read_sdc $sdc
}

# Share of each corner's room that the tiles' offset takes: at FF, tiles
# ahead of the registers cost the block's input ports hold, and at SS,
# tiles behind cost them setup, once flat timing counts the port budgets
# from the mean over all registers
proc spill {offsets} {
    global balance_hold_room balance_setup_room
    expr {max(-[dict get $offsets FF] / $balance_hold_room, [dict get $offsets SS] / $balance_setup_room)}
}

# Balance the tiles against the registers on extracted wires
# The tree stage strikes the balance on wires estimated from global routes,
# which put the tiles' trunk about 30 ps (SS) and 22 ps (FF) late against
# 19 and 15 ps for the register tree, so the routed tiles come out early.
# The tiles' own latency grows faster from FF to SS than the top's tree, so
# the tiles are about 10 ps later against the registers at SS than at FF,
# and no trunk delay zeroes both. The balance is struck where the offsets
# take the least share of the port margins at FF (hold) and SS (setup).
set offsets [tile_offsets]
set before [spill $offsets]
puts [format "eco: tiles less registers %.1f ps at SS, %.1f ps at FF before balance, %.2f of the room" \
          [dict get $offsets SS] [dict get $offsets FF] $before]
if {$before > $balance_spill} {
    set clock_net [[ord::get_db_block] findBTerm core_clk]
    set clock_net [$clock_net getNet]
    set early [expr {-[dict get $offsets FF] / $balance_hold_room > [dict get $offsets SS] / $balance_setup_room}]
    set root [expr {$early ? "tile_clock_root" : ""}]
    if {$root eq ""} {
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isInputSignal] && ![string match tile_clock* [[$iterm getInst] getName]]
                && ![string match *balance* [[$iterm getInst] getName]]} {
                set root [[$iterm getInst] getName]
            }
        }
    }
    puts "eco: delaying the input of $root"
    remove_fillers
    global_route -start_incremental
    set block [ord::get_db_block]
    set inserted {}
    set registers ""
    set miss_before $before
    for {set count 1} {$count <= $balance_buffers} {incr count} {
        set root_inst [$block findInst $root]
        set root_input [$root_inst findITerm A]
        [$root_input getNet] setDoNotTouch 0
        $root_inst setDoNotTouch 0
        insert_buffer -buffer_cell [lindex $balance_cells 0] -load_pins [get_pins $root/A] \
            -buffer_name clock_balance -net_name clock_balance
        $root_inst setDoNotTouch 1
        foreach iterm [[$root_input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set newest [$iterm getInst]
            }
        }
        lappend inserted $newest

        # Take the registers' arrival once their net has changed, then try
        # each cell for the newest buffer and keep the one nearest the goal
        if {$registers eq "" && $early} {
            set registers [register_means]
        }
        set best ""
        set best_miss inf
        foreach cell $balance_cells {
            $newest swapMaster [[ord::get_db] findMaster $cell]
            set trial [tile_offsets $registers]
            set miss [spill $trial]
            puts [format "eco: %s as buffer %d: %.1f ps at SS, %.1f ps at FF, %.2f of the room" $cell $count \
                      [dict get $trial SS] [dict get $trial FF] $miss]
            if {$miss < $best_miss} {
                set best $cell
                set best_miss $miss
            }
        }
        # Take the buffer out again where none of the cells gains
        if {$best_miss >= $miss_before} {
            set output [[$newest findITerm Y] getNet]
            set input [[$newest findITerm A] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    set load [$iterm getInst]
                    set held [$load isDoNotTouch]
                    $load setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $input
                    $load setDoNotTouch $held
                }
            }
            set inserted [lrange $inserted 0 end-1]
            odb::dbInst_destroy $newest
            odb::dbNet_destroy $output
            puts "eco: no cell gains as buffer $count, none kept"
            break
        }
        $newest swapMaster [[ord::get_db] findMaster $best]
        $newest setDoNotTouch 1
        puts "eco: kept $best as buffer $count, [$newest getName]"
        set root [$newest getName]
        set miss_before $best_miss
        if {$best_miss <= $balance_spill} break
    }

    route_again $inserted balance
}
set offsets [tile_offsets]
puts [format "eco: tiles less registers %.1f ps at SS, %.1f ps at FF after balance, %.2f of the room" \
          [dict get $offsets SS] [dict get $offsets FF] [spill $offsets]]

# Trim each group clocked ahead to its goal at FF
# The tree stage gave each group's branch buffers the drive that came
# nearest its goal on estimated wires. Where the extracted offset misses the
# goal by more than the tolerance, each drive is tried again and the best
# one kept.
foreach {group goal} $group_offsets {
    if {$goal <= 0} continue
    regsub -all {[^A-Za-z0-9]+} [string map {* {}} $group] _ label
    set label [string trim $label _]
    set branches [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match "branch_*_$label" [$inst getName]] ? $inst : [continue]}
    }]
    lassign [group_offset $group FF] count shift
    puts [format "eco: %s %+.1f ps from the reference registers at FF, goal -%.0f ps, %d branch buffers" \
              $group $shift $goal [llength $branches]]
    if {abs($shift + $goal) <= $group_tolerance || ![llength $branches]} continue
    set current [[[lindex $branches 0] getMaster] getName]
    foreach inst $branches {
        $inst setDoNotTouch 0
    }
    set best $current
    set best_miss [expr {abs($shift + $goal)}]
    foreach cell $branch_cells {
        foreach inst $branches {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        lassign [group_offset $group FF] count shift
        puts [format "eco: %s branches as %s: %+.1f ps at FF" $group $cell $shift]
        if {abs($shift + $goal) < $best_miss} {
            set best $cell
            set best_miss [expr {abs($shift + $goal)}]
        }
    }
    foreach inst $branches {
        $inst swapMaster [[ord::get_db] findMaster $best]
        $inst setDoNotTouch 1
    }
    if {$best eq $current} continue
    puts "eco: $group branches as $best"
    remove_fillers
    global_route -start_incremental
    route_again $branches trim
}

# Bring each group fed from a tile's trunk back to the registers' mean
# The balance moves the tiles against the registers, and these groups with
# them. The chain ahead of the group's feed is lengthened or shortened by
# the steps that bring it back at FF, and its last buffer then takes the
# drive that comes nearest.
foreach {group tile_index} $trunk_groups {
    lassign [group_offset $group FF all] count shift
    set steps [expr {int(round(-$shift / $trunk_delay_step))}]
    puts [format "eco: %s %+.1f ps from the registers' mean at FF, %+d chain buffers" $group $shift $steps]
    if {abs($shift) <= $group_tolerance} continue
    set block [ord::get_db_block]
    set feed [$block findInst trunk_feed]
    set touched [list $feed]
    remove_fillers
    global_route -start_incremental
    for {set i 0} {$i < $steps} {incr i} {
        [[$feed findITerm A] getNet] setDoNotTouch 0
        $feed setDoNotTouch 0
        insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins trunk_feed/A] \
            -buffer_name trunk_chain -net_name trunk_chain
        $feed setDoNotTouch 1
        set newest [driver_of [$feed findITerm A]]
        $newest setDoNotTouch 1
        lappend touched $newest
    }
    for {set i 0} {$i > $steps} {incr i -1} {
        set last [driver_of [$feed findITerm A]]
        if {![string match trunk_chain* [$last getName]]} break
        [[$last findITerm A] getNet] setDoNotTouch 0
        [[$last findITerm Y] getNet] setDoNotTouch 0
        remove_buffer $last
    }

    # Try each drive for the chain's last buffer
    set last [driver_of [$feed findITerm A]]
    if {[string match trunk_chain* [$last getName]]} {
        $last setDoNotTouch 0
        set current [[$last getMaster] getName]
        set best $current
        set best_miss inf
        foreach cell [concat $current $balance_cells] {
            $last swapMaster [[ord::get_db] findMaster $cell]
            lassign [group_offset $group FF all] count trial
            puts [format "eco: %s with its last chain buffer as %s: %+.1f ps at FF" $group $cell $trial]
            if {abs($trial) < $best_miss} {
                set best $cell
                set best_miss [expr {abs($trial)}]
            }
        }
        $last swapMaster [[ord::get_db] findMaster $best]
        $last setDoNotTouch 1
        lappend touched $last
    }
    route_again $touched trunk_trim
    lassign [group_offset $group FF all] count shift
    puts [format "eco: %s %+.1f ps from the registers' mean at FF after the trim" $group $shift]
}
report_stage eco_balance

# Repair the last setup and hold misses, with the scan enable free for the
# shift paths' hold. Each round is routed again, extracted and kept only if
# it gains.
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_routed $eco_setup_margin $eco_hold_margin $extraction [list {*}$hold_repair_options -setup_margin [expr {$eco_setup_margin + $hold_setup_extra}] -max_buffer_percent $hold_buffer_percent]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
global_connect

# Repair hold once more against the reference of a run at FF alone
# Sign-off and flat timing time one corner at a time, and each counts the
# port budgets from the register nearest that corner's mean, which at FF can
# come several ps ahead of the register that the two corners here share.
# The earlier of the two references is taken.
extract_for_timing {*}$extraction
set ::core_reference_pin [corner_reference FF]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_routed $eco_setup_margin $eco_hold_margin $extraction \
    [list {*}$hold_repair_options -setup_margin [expr {$eco_setup_margin + $hold_setup_extra}] -max_buffer_percent $hold_buffer_percent]
set_dont_use $hold_cells

# Hold cells and their ends
proc hold_cell_delay {name} {
    set rise [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    set fall [expr {[get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
    expr {min($rise, $fall)}
}
proc hold_slack {name} {
    get_property [get_pins $name/Y] slack_min
}
proc is_hold_cell {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]
          && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0}
}
proc only_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}
# Floor of a hold cell's ends: memory inputs keep their own guard on top
proc end_floor {inst} {
    global recovery_floor memory_hold_guard
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster fakeregfile_64x64]} {
            return [expr {$recovery_floor + $memory_hold_guard}]
        }
    }
    return $recovery_floor
}
proc hold_cell_neighbours {inst} {
    set found {}
    foreach pin {A Y} {
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend found [$iterm getInst]
            }
        }
    }
    return $found
}

# Put a removed cell back between a driver and the loads it had
proc restore_buffer {name master driver loads x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_restored]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [[$driver findITerm Y] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm Y] connect $output
    return $inst
}

set block [ord::get_db_block]
set recovery_floor [expr {$eco_hold_margin + $recovery_guard}]

# Slow the input buffers of the ports whose ends are near the hold margin
# A port's input buffer is sized for setup in SLVT or LVT. The same buffer
# in RVT has the same footprint and gives its ends a few ps of hold at FF
# without a delay cell, where the port's paths keep the setup margin at SS.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^input[0-9]+$} $name] || ![regexp {^(BUF\S+_ASAP7_75t_)(SL|L)$} $master -> stem vt]} continue
    if {[hold_slack $name] >= $recovery_floor + $port_swap_reach} continue
    set slow [[ord::get_db] findMaster ${stem}R]
    if {$slow eq "NULL"} continue
    $inst swapMaster $slow
    if {[get_property [get_pins $name/Y] slack_max] < $eco_setup_margin + $hold_setup_extra} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
    }
    incr swapped
}
puts "eco: $swapped port input buffers in RVT"

# Take back the hold cells that the ends no longer need
# Each round pads an end that misses with whole cells, so an end that a
# later round padded again, or whose wires came out slower than estimated,
# keeps more than the margin: 1,869 pairs of cells in series had a median
# of 22 ps at FF in the layout of run record 028. A cell goes where every
# end behind it keeps the margin and a guard without it, and a pair in
# series becomes one HB4 where that keeps them. Each change is timed again
# at once, and a merge that falls short is undone.
set hb4 [[ord::get_db] findMaster $recovery_merge_cell]
set candidates {}
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        set name [$inst getName]
        lappend candidates [list $name [expr {[hold_slack $name] - [hold_cell_delay $name]}]]
    }
}
puts "eco: [llength $candidates] hold cells before the recovery"
remove_fillers
global_route -start_incremental
set touched {}
set removed 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry name room
    if {$room < $recovery_floor} break
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[hold_slack $name] - [hold_cell_delay $name] < [end_floor $inst]} continue
    foreach neighbour [hold_cell_neighbours $inst] {
        lappend touched [$neighbour getName]
    }
    remove_buffer $inst
    incr removed
}
puts "eco: $removed hold cells taken out"

# Merge pairs in series into one cell
set merged 0
set undone 0
set names {}
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        lappend names [$inst getName]
    }
}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set second [only_load $inst]
    if {$second eq "" || ![is_hold_cell $second]} continue
    if {[[$second findITerm A] getNet] ne [[$inst findITerm Y] getNet]} continue
    set first_name [$inst getName]
    set second_name [$second getName]
    set before [hold_slack $second_name]
    set floor [end_floor $second]
    if {$before - [hold_cell_delay $first_name] - [hold_cell_delay $second_name] + $recovery_merge_delay < $floor} continue
    set first_master [$inst getMaster]
    set second_master [$second getMaster]
    set loads {}
    foreach iterm [[[$second findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [$second getLocation] x y
    set neighbours [lmap neighbour [hold_cell_neighbours $second] { $neighbour getName }]
    remove_buffer $second
    $inst swapMaster $hb4
    if {[hold_slack $first_name] < $floor} {
        $inst swapMaster $first_master
        restore_buffer $second_name $second_master $inst $loads $x $y
        incr undone
        continue
    }
    lappend touched $first_name {*}$neighbours
    incr merged
}
puts "eco: $merged pairs merged into one $recovery_merge_cell, $undone merges undone"

# Route the nets that changed, then repair any end that now misses
detailed_placement
foreach name [lsort -unique $touched] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/hold_recovery_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
extract_for_timing {*}$extraction
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr count
    }
}
puts "eco: $count hold cells after the recovery, before its repair"
unset_dont_use $hold_cells
repair_routed $eco_setup_margin $eco_hold_margin $extraction \
    [list {*}$hold_repair_options -setup_margin [expr {$eco_setup_margin + $hold_setup_extra}] -max_buffer_percent $hold_buffer_percent]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
global_connect
unset ::core_reference_pin
extract_for_timing {*}$extraction
read_sdc $sdc

# Pad the scan hops from the tiles into the top
# Each core chain enters the top from a tile's scan output, whose delay
# comes from the tile's view, into one of the top's registers. Sign-off
# read such hops 4.5 ps (release 1.2) to 7 ps (run record 029) shorter than
# here, so each hop with less than the guard over the margin at FF gets a
# delay cell at the register. A hop is timed through the tile's pin, since
# a repair buffer may stand between the pin and the register.
set padded {}
foreach tile [get_cells -filter "ref_name == bfn_tile" *] {
    foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
        if {![string match scan_out* [get_property $pin lib_pin_name]]} continue
        set paths [find_timing_paths -path_delay min -scenes FF -through $pin -group_path_count 1]
        if {![llength $paths]} continue
        set slack [expr {[[lindex $paths 0] slack] * 1e12}]
        if {$slack < $eco_hold_margin + $scan_entry_guard} {
            lappend padded [list [[[lindex $paths 0] vertex] pin] $slack]
        }
    }
}
puts "eco: [llength $padded] scan hops from the tiles under [expr {$eco_hold_margin + $scan_entry_guard}] ps at FF"
if {[llength $padded]} {
    remove_fillers
    global_route -start_incremental
    set touched {}
    foreach entry $padded {
        lassign $entry load slack
        set inst [get_full_name [get_cells -of_objects $load]]
        insert_buffer -buffer_cell $scan_entry_cell -load_pins $load -buffer_name scan_entry -net_name scan_entry
        lappend touched [driver_of [[[ord::get_db_block] findInst $inst] findITerm [get_property $load lib_pin_name]]]
        puts [format "eco: delay cell on the scan hop into %s, %.1f ps at FF" [get_full_name $load] $slack]
    }
    route_again $touched scan_entry
}

# Pad the memories' inputs
# Sign-off read the memories' gated clocks 7 to 10 ps later at FF than
# the timer here, on the ICGx4 arc ahead of each memory, so every memory
# input with less than the margin and that guard at FF gets a delay cell.
# Pins on one net share a cell.
set short {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set paths [find_timing_paths -path_delay min -scenes FF -to $pin]
    if {![llength $paths]} continue
    set slack [expr {[[lindex $paths 0] slack] * 1e12}]
    if {$slack < $eco_hold_margin + $memory_hold_guard} {
        dict lappend short [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
puts "eco: [dict size $short] memory input nets under [expr {$eco_hold_margin + $memory_hold_guard}] ps at FF"
if {[dict size $short]} {
    remove_fillers
    global_route -start_incremental
    set touched {}
    dict for {net pins} $short {
        insert_buffer -buffer_cell $memory_entry_cell -load_pins $pins -buffer_name memory_entry -net_name memory_entry
        foreach pin $pins {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            lappend touched [driver_of [$inst findITerm [get_property $pin lib_pin_name]]]
        }
    }
    route_again [lsort -unique $touched] memory_entry
}

# Check the routes and antennas after the repair
check_routes $build/reports/eco_drc.rpt
puts "eco: [check_antennas -report_file $build/reports/eco_antennas.txt] antenna violations"

# Save before the last extraction, which drops the router's patches
save_stage eco

# timing on extracted wires
extract_for_timing {*}$extraction
read_sdc $sdc
report_stage eco
