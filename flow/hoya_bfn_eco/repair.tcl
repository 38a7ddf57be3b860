# First-error capture ECO: repair of the ECO's own nets

set corners {SS FF}
set ::clock_tree_built 1
source flow/hoya_bfn_eco/setup.tcl
load_stage route
source flow/hoya_bfn/report.tcl
source $plan
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction
read_sdc $sdc
report_stage eco_route

# ECO nets and cells
set file [open $build/reports/eco_nets.txt]
set eco_nets [split [string trim [read $file]] \n]
close $file
set eco_net_set [dict create]
foreach name $eco_nets {
    dict set eco_net_set $name 1
}
set eco_cell_set [dict create]
foreach cell $eco_cells {
    dict set eco_cell_set [lindex $cell 0] 1
}

# Slack of the paths that end on the ECO's cells or on the inputs that it
# moved, at each corner, with the scan enable free for the shift hops
proc eco_endpoints {} {
    global eco_cell_set eco_net_set
    set block [ord::get_db_block]
    set ends {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match ICG* $master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK}} continue
            if {[dict exists $eco_cell_set [$inst getName]] || [dict exists $eco_net_set [[$iterm getNet] getName]]} {
                lappend ends "[$inst getName]/$pin"
            }
        }
    }
    return $ends
}
proc eco_slack {label} {
    global corners build
    set ends [get_pins [eco_endpoints]]
    set lines {}
    unset_case_analysis [get_ports scan_en]
    foreach corner $corners {
        set worst_setup inf
        set worst_hold inf
        set setup_pin ""
        set hold_pin ""
        foreach path [find_timing_paths -path_delay max -scenes $corner -to $ends -group_path_count 10000 -endpoint_path_count 1] {
            set slack [expr {[$path slack] * 1e12}]
            if {$slack < $worst_setup} {
                set worst_setup $slack
                set setup_pin [get_full_name [$path pin]]
            }
        }
        foreach path [find_timing_paths -path_delay min -scenes $corner -to $ends -group_path_count 10000 -endpoint_path_count 1] {
            set slack [expr {[$path slack] * 1e12}]
            if {$slack < $worst_hold} {
                set worst_hold $slack
                set hold_pin [get_full_name [$path pin]]
            }
        }
        lappend lines [format "%s eco_ends %d setup_ps %.1f (%s) hold_ps %.1f (%s)" $corner [llength $ends] \
            $worst_setup $setup_pin $worst_hold $hold_pin]
    }
    set_case_analysis 0 [get_ports scan_en]
    set file [open $build/reports/${label}_eco_slack.txt w]
    puts $file [join $lines \n]
    close $file
    puts "$label: [join $lines "\n$label: "]"
}
eco_slack eco_route

# Keep every frozen cell and net out of the repair, and their own marks
# for afterwards
set held 0
set inst_marks {}
set net_marks {}
foreach inst [$block getInsts] {
    dict set inst_marks [$inst getName] [$inst isDoNotTouch]
    if {![dict exists $eco_cell_set [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set net_marks [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch [expr {![dict exists $eco_net_set [$net getName]]}]
}
puts "eco repair: $held frozen cells held, [dict size $eco_net_set] nets free"
set frozen_places {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set frozen_places [$inst getName] [$inst getLocation]
    }
}

# Repair slew, load and fanout, then setup and hold, on the ECO's nets
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $eco_route_setup_margin
unset_dont_use $eco_hold_cells
repair_timing -hold -hold_margin $eco_route_hold_margin -setup_margin $eco_route_setup_margin

# Pad each ECO end that hold repair left under its margin at FF with delay
# cells at the end's pin, the smallest that covers the shortfall, as long as
# the end keeps its setup margin at SS
set padded 0
for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach pin [get_pins [eco_endpoints]] {
        set paths [find_timing_paths -path_delay min -scenes FF -to $pin]
        if {![llength $paths]} continue
        set slack [expr {[[lindex $paths 0] slack] * 1e12}]
        if {$slack < $eco_route_hold_margin} {
            set setup_paths [find_timing_paths -path_delay max -scenes SS -to $pin]
            set room [expr {[llength $setup_paths] ? [[lindex $setup_paths 0] slack] * 1e12 : inf}]
            lappend short [list [get_full_name $pin] $slack $room]
        }
    }
    if {![llength $short]} break
    foreach entry $short {
        lassign $entry pin slack room
        set need [expr {$eco_route_hold_margin - $slack}]
        set cell [lindex $eco_pad_cells end 0]
        foreach {candidate delay} [concat {*}$eco_pad_cells] {
            if {$delay >= $need} {
                set cell $candidate
                break
            }
        }
        if {$room < $need + $eco_route_setup_margin} {
            puts [format "eco repair: %s keeps %.1f ps of hold, but only %.1f ps of setup" $pin $slack $room]
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_pad -net_name eco_pad_net
        incr padded
        puts [format "eco repair: %s as delay cell at %s, %.1f ps of hold at FF" $cell $pin $slack]
    }
}
puts "eco repair: $padded delay cells added at ends that hold repair left"
set_dont_use $eco_hold_cells
set_case_analysis 0 [get_ports scan_en]
set added {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $eco_cell_set [$inst getName]]} {
        $inst rename eco_repair_[llength $added]
        lappend added $inst
    }
}
puts "eco repair: [llength $added] cells added, [expr {[llength [$block getInsts]] - $before}] in all"

# Place and route what the repair added
# The repair makes room for its cells by shifting neighbours, frozen ones
# too, so each frozen cell goes back to its place and the new cells are
# placed around it.
set frozen_status {}
set moved_back 0
dict for {name place} $frozen_places {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $place} {
        $inst setLocation {*}$place
        incr moved_back
    }
    dict set frozen_status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "eco repair: $moved_back frozen cells put back in their places"
detailed_placement
dict for {name status} $frozen_status {
    [$block findInst $name] setPlacementStatus $status
}
set rerouted {}
foreach inst [concat $added [lmap cell $eco_cells {$block findInst [lindex $cell 0]}]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $rerouted [$net getName]] >= 0} continue
        lappend rerouted [$net getName]
        if {[$net getWire] ne "NULL" && [llength $added]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/repair_drc.rpt -verbose 1
global_connect
check_placement -verbose

# Record the nets of the ECO after the repair
foreach name $rerouted {
    dict set eco_net_set $name 1
}
set file [open $build/reports/eco_nets_repaired.txt w]
puts $file [join [lsort [dict keys $eco_net_set]] \n]
close $file
dict for {name mark} $inst_marks {
    [$block findInst $name] setDoNotTouch $mark
}
dict for {name mark} $net_marks {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch $mark
    }
}
foreach inst $added {
    dict set eco_cell_set [$inst getName] 1
}
set file [open $build/reports/eco_added.txt w]
foreach inst $added {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

save_stage repair

# timing on extracted wires
extract_parasitics -for_timing {*}$extraction
read_sdc $sdc
report_stage eco_repair
eco_slack eco_repair
