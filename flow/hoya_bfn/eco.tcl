# Block top routed repair

set corners {SS FF}
set ::clock_tree_built 1
source flow/hoya_bfn/setup.tcl
load_stage route
source flow/hoya_bfn/report.tcl

# Time the routed top on extracted wires
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction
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
    extract_parasitics -for_timing {*}$extraction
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
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args $extraction -hold_args [list {*}$hold_repair_options -setup_margin [expr {$eco_setup_margin + $hold_setup_extra}] -max_buffer_percent $hold_buffer_percent]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
global_connect

# Repair hold once more against the reference of a run at FF alone
# Sign-off and flat timing time one corner at a time, and each counts the
# port budgets from the register nearest that corner's mean, which at FF can
# come several ps ahead of the register that the two corners here share.
# The earlier of the two references is taken.
extract_parasitics -for_timing {*}$extraction
set ::core_reference_pin [corner_reference FF]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args $extraction \
    -hold_args [list {*}$hold_repair_options -setup_margin [expr {$eco_setup_margin + $hold_setup_extra}] -max_buffer_percent $hold_buffer_percent]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
global_connect
unset ::core_reference_pin
extract_parasitics -for_timing {*}$extraction
read_sdc $sdc

# Pad the scan hops from the tiles into the top
# Each core chain enters the top from a tile's scan output, whose delay
# comes from the tile's view, into one of the top's registers. Sign-off's
# own extraction read the capturing clock of such a hop 4.5 ps later than
# here, so each hop with less than the guard over the margin at FF gets a
# delay cell.
set padded {}
foreach tile [get_cells -filter "ref_name == bfn_tile" *] {
    foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
        if {![string match scan_out* [get_property $pin lib_pin_name]]} continue
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set paths [find_timing_paths -path_delay min -scenes FF -to $load]
            if {![llength $paths]} continue
            set slack [expr {[[lindex $paths 0] slack] * 1e12}]
            if {$slack < $eco_hold_margin + $scan_entry_guard} {
                lappend padded [list $load $slack]
            }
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

# Check the routes and antennas after the repair
detailed_route -check_only -output_drc $build/reports/eco_drc.rpt
puts "eco: [check_antennas -report_file $build/reports/eco_antennas.txt] antenna violations"

# Save before the last extraction, which drops the router's patches
save_stage eco

# timing on extracted wires
extract_parasitics -for_timing {*}$extraction
read_sdc $sdc
report_stage eco
