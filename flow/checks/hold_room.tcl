# Block top hold and setup room of each register group

set corners {SS TT FF}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set ::clock_tree_built 1
source flow/hoya_bfn/setup.tcl
load_stage $stage
source flow/hoya_bfn/report.tcl
set out $build/reports/hold_room_$stage.txt
set report [open $out w]
proc say {text} {
    global report
    puts $report $text
    puts "hold room: $text"
}

# Time on extracted wires once routed, else on global routes or placement
if {$stage in {route eco}} {
    extract_for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "cts"} {
    set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
read_sdc $sdc
set_propagated_clock [all_clocks]
say "stage $stage"

# Register groups found by name, the memories and tiles by master
proc flops {pattern} {
    get_cells -filter "ref_name =~ SDFH*" $pattern
}
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/D]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
set groups [dict create \
    edge_in [flops u_edge_in.*] \
    ctrl_bus [flops u_ctrl_bus.*] \
    stage_ctrl [flops u_stage_ctrl.*] \
    edge_out [flops u_edge_out.*] \
    err_flags [flops u_err_flags.*] \
    memories [get_cells -filter "ref_name == fakeregfile_64x64" *] \
    tiles [get_cells -filter "ref_name == bfn_tile" *]]
set all_flops [flops *]
set others {}
set named {}
foreach group {edge_in ctrl_bus stage_ctrl edge_out err_flags} {
    foreach cell [dict get $groups $group] {
        dict set named [get_full_name $cell] 1
    }
}
foreach cell $all_flops {
    if {![dict exists $named [get_full_name $cell]]} {
        lappend others $cell
    }
}
dict set groups other_flops $others

# Functional ends: data pins, gate enables, memories, tiles and output ports.
# Scan hops stay inside each group's chain segment, so they are left out.
set functional_ends [concat [data_pins $all_flops] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] \
    [dict get $groups memories] [dict get $groups tiles] [all_outputs]]

# Worst slack of the paths between two sets, in ps
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -scenes $::corner {*}$args -group_path_count 1 -endpoint_path_count 1]
    set slack inf
    foreach path $paths {
        set slack [expr {min($slack, [$path slack] * 1e12)}]
    }
    return $slack
}
proc ps {value} {
    if {$value eq "inf"} {
        return [format %8s -]
    }
    format %8.1f $value
}

# Read one path: slack, the clock arrivals, and the delay of its hold cells
proc read_path {from to} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $::corner -from $from -to $to -format full_clock_expanded -digits 1
    }
    set hold 0.0
    set cells 0
    set launch ""
    set capture ""
    set crpr 0.0
    set slack ""
    set side launch
    foreach line [split $text \n] {
        if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)/\S+\s+\((\S+)\)} $line -> delay time inst master]} {
            if {[regexp {^hold\d+$} $inst] || [string match HB* $master]} {
                set hold [expr {$hold + $delay}]
                incr cells
            }
        }
        if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+\^\s+\S+/CLK\s} $line -> time]} {
            set $side $time
        }
        if {[regexp {data arrival time} $line]} {
            set side capture
        }
        if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> value]} {
            set crpr $value
        }
        if {[regexp {^\s*([-\d.]+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    list $slack $hold $cells $launch $capture $crpr $text
}

set details [open $build/reports/hold_room_${stage}_paths.txt w]
set faults {}
foreach corner $corners {
    say "corner $corner"
    # Clock arrival of each group against the mean of all registers
    set arrivals [register_arrivals core_clk $corner]
    set mean_arrival [mean [dict values $arrivals]]
    set ports [port_registers]
    say [format "registers %d, mean clock arrival %.1f ps" [dict size $arrivals] $mean_arrival]

    # Room of each group: hold and setup of the paths it captures and launches,
    # and its clock against the mean, with the port registers' widest distance
    say [format "%-12s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" group cells \
             capt_hold capt_setup launch_hold launch_setup gate_setup clock_mean clock_min clock_max port_skew]
    foreach group [dict keys $groups] {
        set cells [dict get $groups $group]
        if {$group in {memories tiles}} {
            set to [list -to $cells]
        } else {
            set to [list -to [data_pins $cells]]
        }
        set times {}
        set port_skew 0.0
        foreach cell $cells {
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
                if {$group ni {memories tiles} && ![dict exists $arrivals [get_full_name $pin]]} continue
                if {[catch {clock_arrival $pin $corner} time]} continue
                lappend times [expr {$time - $mean_arrival}]
                if {[dict exists $ports [get_full_name $pin]]} {
                    set port_skew [expr {max($port_skew, abs($time - $mean_arrival))}]
                }
            }
        }
        if {![llength $times]} {
            set times {0}
        }

        # Enables of the group's clock gates, copies included
        set gate_setup inf
        set gates [get_cells -quiet -filter "ref_name =~ ICG*" [list u_$group.* clone_*_u_${group}_*]]
        if {[llength $gates]} {
            set gate_setup [worst max -to [get_pins -of_objects $gates -filter "name == ENA"]]
        }
        say [format "%-12s %6d %s %s %s %s %s %s %s %s %s" $group [llength $cells] \
                 [ps [worst min {*}$to]] [ps [worst max {*}$to]] \
                 [ps [worst min -from $cells -to $functional_ends]] [ps [worst max -from $cells -to $functional_ends]] [ps $gate_setup] \
                 [ps [mean $times]] [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]] \
                 [ps $port_skew]]
    }

    # Worst and middle path of each class, with the hold that its cells give
    set tile_cells [dict get $groups tiles]
    set ram_cells [dict get $groups memories]
    set classes [list \
        "west data ports" [get_ports {west_data_i[*] west_valid_i[*]}] [data_pins [dict get $groups edge_in]] \
        "control ports" [get_ports {ctrl_i[*] ctrl_upd_i[*] stg_ctrl_i[*]}] [data_pins [dict get $groups ctrl_bus]] \
        "tile outputs to top registers" $tile_cells [data_pins [concat [dict get $groups edge_out] [dict get $groups err_flags]]] \
        "tile outputs to memory inputs" $tile_cells $ram_cells \
        "memory read data into tiles" $ram_cells $tile_cells \
        "top registers into tiles" [concat [dict get $groups edge_in] [dict get $groups ctrl_bus] [dict get $groups stage_ctrl]] $tile_cells \
        "top registers to top registers" $all_flops [data_pins $all_flops]]
    say [format "%-32s %6s %8s %8s %8s %6s %8s %8s %8s" class ends slack hold_ps cells need_ps launch capture crpr]
    foreach {name from to} $classes {
        set paths [find_timing_paths -path_delay min -scenes $corner -from $from -to $to -group_path_count 100000 -endpoint_path_count 1]
        set ends [llength $paths]
        if {!$ends} {
            say [format "%-32s %6d no timed path" $name 0]
            continue
        }
        set sorted [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]]
        foreach {label index} [list worst 0 middle [expr {$ends / 2}]] {
            set path [lindex $sorted $index 1]
            set start_pin [[[$path path] start_path] pin]
            set end_pin [$path pin]
            set start [get_full_name $start_pin]
            set end [get_full_name $end_pin]
            lassign [read_path $start_pin $end_pin] slack hold cells launch capture crpr text
            if {$slack eq ""} {
                say [format "%-32s %6d %s path from %s to %s not read" $name $ends $label $start $end]
                continue
            }
            # The bit needs its hold cells' delay, less the slack it keeps over zero
            say [format "%-32s %6d %8.1f %8.1f %8d %6.1f %8s %8s %8.1f  %s" "$name ($label)" $ends $slack $hold $cells \
                     [expr {$hold - $slack}] $launch $capture $crpr $end]
            puts $details "==== $corner $name, $label of $ends ends"
            puts $details $text
        }
    }
}
close $details
close $report
puts "hold room: wrote $out"
if {[llength $faults]} {
    error "hold room: paths not read: [join $faults {, }]"
}
