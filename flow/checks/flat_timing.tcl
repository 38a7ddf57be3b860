# Flat timing of the block across its tiles

source flow/lib/platform.tcl
source flow/checks/common.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)
set tiles [split [string trim $::env(CHECK_TILE_INSTANCES)]]

# Read one corner and both levels' netlists
read_corner $corner
read_liberty $nldm/fakeregfile_64x64.lib
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)
foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} {
        error "flat: no tile instance $tile in $::env(CHECK_TOP)"
    }
    if {[get_cells -quiet $tile/*] eq ""} {
        error "flat: tile instance $tile holds no cells"
    }
}

# Read the top's parasitics, then each tile copy's
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(CHECK_TILE_SPEF)
}
check_parasitics $report.parasitics

# Read the mode's constraints, and stop on a register without a clock
set clocks [read_constraints $::env(CHECK_SDC)]
set registers [llength [all_registers -cells]]
set clocked [llength [all_registers -cells -clock [all_clocks]]]
puts "flat: $clocked of $registers registers clocked"
if {$clocked < $registers} {
    error "flat: [expr {$registers - $clocked}] registers have no clock"
}

# Pins on the tiles' edges
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            lappend tile_outputs $pin
        }
    }
}

# Sort the registers and memories into the top's and each tile's
set top_registers {}
foreach tile $tiles {
    set tile_registers($tile) {}
}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set owner [lindex [split $name /] 0]
    if {$owner in $tiles && [string first / $name] > 0} {
        lappend tile_registers($owner) $cell
    } else {
        lappend top_registers $cell
    }
}
puts "flat: [llength $top_registers] top registers, [llength [concat {*}[array get tile_registers]]] tile entries"

# Give the mean clock arrival of the top's registers, of the tiles' and of
# all together, which the port budgets take as their reference
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}
proc mean_arrival {cells} {
    set sum 0.0
    set count 0
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
            set time [arrival $pin]
            if {$time ne ""} {
                set sum [expr {$sum + $time}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return [list 0 0.0]
    }
    list $count [expr {$sum / $count}]
}
if {$clocks eq "propagated"} {
    set all_count 0
    set all_sum 0.0
    set top_cells [lmap cell $top_registers {
        if {[string match *SDFH* [get_property $cell ref_name]]} { set cell } else continue
    }]
    lassign [mean_arrival $top_cells] count mean
    puts [format "flat: arrival top %d registers %.1f ps" $count $mean]
    set all_count $count
    set all_sum [expr {$count * $mean}]
    set top_mean $mean
    set tile_sum 0.0
    set tile_count 0
    foreach tile $tiles {
        set cells [lmap cell $tile_registers($tile) {
            if {[string match *SDFH* [get_property $cell ref_name]]} { set cell } else continue
        }]
        lassign [mean_arrival $cells] count mean
        set tile_sum [expr {$tile_sum + $count * $mean}]
        incr tile_count $count
    }
    set tile_mean [expr {$tile_count ? $tile_sum / $tile_count : 0.0}]
    puts [format "flat: arrival tiles %d registers %.1f ps" $tile_count $tile_mean]
    puts [format "flat: arrival all %d registers %.1f ps, tiles less top %.1f ps" [expr {$all_count + $tile_count}] \
              [expr {($all_sum + $tile_sum) / ($all_count + $tile_count)}] [expr {$tile_mean - $top_mean}]]
}

# Write the worst paths of each class
set all_tile_registers [concat {*}[lmap tile $tiles { set tile_registers($tile) }]]
set classes [dict create \
    from_ports [list -from [all_inputs]] \
    to_ports [list -to [all_outputs]] \
    top [list -from $top_registers -to $top_registers] \
    into_tiles [list -through $tile_inputs] \
    out_of_tiles [list -through $tile_outputs]]
proc note {report text} {
    set out [open $report a]
    puts $out $text
    close $out
}
close [open $report w]
note $report "corner $corner mode $mode clocks $clocks"
foreach {name selection} $classes {
    foreach delay {max min} {
        note $report "\n=== $name $delay"
        report_checks -path_delay $delay {*}$selection -group_path_count 3 -digits 1 >> $report
    }
}
foreach tile $tiles {
    foreach delay {max min} {
        note $report "\n=== tiles ($tile) $delay"
        report_checks -path_delay $delay -from $tile_registers($tile) -to $tile_registers($tile) \
            -group_path_count 1 -digits 1 >> $report
    }
}

# Give the figures in ps, each class's worst path
proc worst {args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        return [list none ""]
    }
    list [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}
proc show {check class found} {
    lassign $found slack text
    if {$slack eq "none"} {
        puts "flat: $check $class none"
    } else {
        puts [format "flat: %s %s %.1f %s" $check $class $slack $text]
    }
}
puts "flat: clocks $clocks"
foreach {check delay} {setup max hold min} {
    show $check all [worst -path_delay $delay]
    foreach {name selection} $classes {
        show $check $name [worst -path_delay $delay {*}$selection]
    }
    set tile_worst [list none ""]
    foreach tile $tiles {
        set found [worst -path_delay $delay -from $tile_registers($tile) -to $tile_registers($tile)]
        if {[lindex $found 0] ne "none" &&
            ([lindex $tile_worst 0] eq "none" || [lindex $found 0] < [lindex $tile_worst 0])} {
            set tile_worst $found
        }
    }
    show $check tiles $tile_worst
}
puts "flat: report $report"
