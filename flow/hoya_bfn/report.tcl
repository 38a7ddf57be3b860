# Block top clock figures and timing summary

# Arrival of a clock's rising edge at a pin, midway between early and late,
# in ps from the edge
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2}
}

# Clock pins of a clock's registers with their arrival, as the port budgets
# count them: memories and tiles left out
proc register_arrivals {clock corner} {
    set block [ord::get_db_block]
    set found {}
    set arrivals [::clock_arrival::sinks $clock]
    if {![dict exists $arrivals $corner]} {
        return {}
    }
    dict for {pin arrival} [dict get $arrivals $corner] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        dict set found [get_full_name $pin] $arrival
    }
    return $found
}

# Driver of the net on an instance pin, or "" at a port
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# Take a buffer out and join its loads to its input net
proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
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
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Group of a clock gate by its name, copies included, or ""
proc gate_group {inst} {
    global group_offsets
    regsub {^clone_\d+_} [$inst getName] {} name
    regsub -all {[^A-Za-z0-9]} $name _ name
    foreach {group offset} $group_offsets {
        if {[string match $group $name]} {
            return $group
        }
    }
    return ""
}

# Uppermost clock gate above a register or gate, through gates and
# buffers, or ""
proc first_gate {inst} {
    set gate ""
    set current $inst
    for {set depth 0} {$depth < 12} {incr depth} {
        set master [[$current getMaster] getName]
        set input [$current findITerm [expr {[regexp {^(ICG|SDFH)} $master] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [driver_of $input]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gate $driver
        } elseif {![string match BUF* $master]} {
            break
        }
        set current $driver
    }
    return $gate
}

# Group of each register clock pin, "" for the reference registers, found
# once a session since gates keep their registers
proc register_group {pin} {
    global register_groups
    if {![info exists register_groups]} {
        set register_groups {}
    }
    set name [get_full_name $pin]
    if {![dict exists $register_groups $name]} {
        set block [ord::get_db_block]
        set gate [first_gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]]
        dict set register_groups $name [expr {$gate eq "" ? "" : [gate_group $gate]}]
    }
    dict get $register_groups $name
}

# Arrivals of the reference registers: those outside the groups that are
# clocked ahead on purpose. Their mean stands for the block's, which the
# tiles' registers dominate, so the tiles are balanced to it.
proc reference_arrivals {clock corner} {
    set found {}
    dict for {pin time} [register_arrivals $clock $corner] {
        if {[register_group [get_pins $pin]] eq ""} {
            dict set found $pin $time
        }
    }
    return $found
}

# Registers inside one tile, counted in its routed netlist
proc tile_register_count {} {
    global tile_views tile_registers
    if {![info exists tile_registers]} {
        set path [file join [file dirname $tile_views] final bfn_tile.v]
        set file [open $path]
        set tile_registers [regexp -all -line {^\s*SDFH\w+\s} [read $file]]
        close $file
        if {!$tile_registers} {
            error "no registers in $path"
        }
    }
    return $tile_registers
}

# Mean clock arrival over every register of the block at a corner, as flat
# timing counts it: the top's own registers, and each tile's at its clock
# pin plus the latency inside the tile
proc block_mean {corner} {
    global tile_views
    set times [dict values [register_arrivals core_clk $corner]]
    set tiles [get_pins -of_objects [get_cells -filter "ref_name == bfn_tile" *] -filter "is_clock==1"]
    set inside [view_latency $tile_views/bfn_tile_$corner.lib [get_property [lindex $tiles 0] slew_max]]
    set count [tile_register_count]
    set sum [tcl::mathop::+ {*}$times]
    foreach pin $tiles {
        set sum [expr {$sum + $count * ([clock_arrival $pin $corner] + $inside)}]
    }
    expr {$sum / ([llength $times] + $count * [llength $tiles])}
}

# The top register that a timing run of one corner alone would take as the
# port budgets' reference: the one nearest the earlier of the top's mean,
# which sign-off counts, and the block's, which flat timing counts
proc corner_reference {corner} {
    set arrivals [register_arrivals core_clk $corner]
    set target [expr {min([mean [dict values $arrivals]], [block_mean $corner])}]
    set best ""
    set best_gap inf
    dict for {pin time} $arrivals {
        if {abs($time - $target) < $best_gap} {
            set best $pin
            set best_gap [expr {abs($time - $target)}]
        }
    }
    puts [format "reference at %s: %s, %.1f ps from %.1f ps" $corner $best $best_gap $target]
    return $best
}

# Offset of a group's registers from the reference mean, or with "all"
# from the mean of all registers, with their count
proc group_offset {group corner {from reference}} {
    set arrivals [register_arrivals core_clk $corner]
    set reference {}
    set times {}
    dict for {pin time} $arrivals {
        set member [register_group [get_pins $pin]]
        if {$member eq "" || $from eq "all"} {
            lappend reference $time
        }
        if {$member eq $group} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return [list 0 0.0]
    }
    list [llength $times] [expr {[mean $times] - [mean $reference]}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latency inside a tile from its timing view: the mean of its early and late
# clock tree paths at the given input slew
proc view_latency {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    set latencies {}
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]+)\"" \
                 $text -> template values]} {
            error "$lib has no ${side}_clock_tree_path"
        }
        regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set share [expr {($slew - [lindex $index $i-1]) / ([lindex $index $i] - [lindex $index $i-1])}]
                set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        lappend latencies $value
    }

    # Move the midpoint to the registers' mean, as the tile's views stage
    # measured it
    set offset_file [file rootname $lib].offset
    if {![file exists $offset_file]} {
        error "$offset_file is missing: make the tile's views again"
    }
    set file [open $offset_file]
    set text [read $file]
    close $file
    if {![regexp {mean_offset_ps (-?[\d.]+)} $text -> offset]} {
        error "$offset_file has no mean_offset_ps"
    }
    expr {[mean $latencies] + $offset}
}

# Registers that a timed path joins to a port
proc port_registers {} {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[get_name $port] eq "scan_en"} continue
        set port
    }]
    set found {}
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                        [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        set cell [get_cells -of_objects $pin]
        if {[string match SDFH* [get_property $cell ref_name]]} {
            dict set found "[get_full_name $cell]/CLK" 1
        }
    }
    return $found
}

# Clock figures of each corner: register insertion and spread, the port
# registers' largest distance from the mean of all registers, which the
# port budgets count from, each group's offset from the reference
# registers, each tile's clock pin against the mean of all registers less
# the tile's own latency, and the memories' clock pins
proc report_clocks {stage} {
    global build corners tile_views group_offsets
    set lines {}
    set ports [port_registers]
    set tiles [get_pins -of_objects [get_cells -filter "ref_name == bfn_tile" *] -filter "is_clock==1"]
    set rams [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "is_clock==1"]
    foreach corner $corners {
        foreach clock {core_clk ring_clk} {
            set arrivals [register_arrivals $clock $corner]
            set times [dict values $arrivals]
            set average [mean [dict values [reference_arrivals $clock $corner]]]
            set all [mean $times]
            set worst 0.0
            set worst_pin ""
            dict for {pin time} $arrivals {
                if {[dict exists $ports $pin] && abs($time - $all) > $worst} {
                    set worst [expr {abs($time - $all)}]
                    set worst_pin $pin
                }
            }
            lappend lines [format "%s %s registers %d insertion_ps mean %.1f reference %.1f min %.1f max %.1f skew_ps %.1f port_register_skew_ps %.1f (%s)" \
                $corner $clock [llength $times] $all $average [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
                $worst $worst_pin]
            if {$clock eq "core_clk"} {
                set registers $all
            }
        }
        foreach {group goal} $group_offsets {
            lassign [group_offset $group $corner] count offset
            lappend lines [format "%s group %s registers %d offset_ps %.1f" $corner $group $count $offset]
        }
        set slew [get_property [lindex $tiles 0] slew_max]
        set inside [view_latency $tile_views/bfn_tile_$corner.lib $slew]
        set tile_times [lmap pin $tiles { clock_arrival $pin $corner }]
        lappend lines [format "%s tile_pins_ps mean %.1f min %.1f max %.1f inside %.1f tile_registers_ps %.1f offset_from_registers_ps %.1f" \
            $corner [mean $tile_times] [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times] $inside \
            [expr {[mean $tile_times] + $inside}] [expr {[mean $tile_times] + $inside - $registers}]]
        set ram_times [lmap pin $rams { clock_arrival $pin $corner }]
        lappend lines [format "%s memory_pins_ps min %.1f max %.1f lead_ps %.1f" $corner \
            [tcl::mathfunc::min {*}$ram_times] [tcl::mathfunc::max {*}$ram_times] [expr {$registers - [mean $ram_times]}]]
    }
    set summary [open $build/reports/${stage}_clocks.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: [join $lines "\n$stage: "]"
}

# Slack of each corner, with hold again with the scan enable free for the
# shift paths, the clock figures and the worst paths
proc report_stage {stage} {
    global build corners
    set lines {}
    foreach corner $corners {
        lappend lines [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f tns_ps %.1f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner $corners {
        lappend lines [format "%s scan_free_hold_wns_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
    }
    set_case_analysis 0 [get_ports scan_en]
    lappend lines [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
    set summary [open $build/reports/${stage}_summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: [join $lines "\n$stage: "]"
    report_clocks $stage

    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 -fields {slew cap fanout} \
            > $build/reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
            > $build/reports/${stage}_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.txt
}
