# Port timing of a level or of its timing view

source flow/lib/platform.tcl
source flow/checks/common.tcl
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set design $::env(CHECK_TOP)
set result $::env(CHECK_RESULT)

# Read one corner, the memory's view and the design. The view's side reads
# the view as a library cell inside a wrapper with the same ports.
read_corner $corner
read_liberty $nldm/fakeregfile_64x64.lib
foreach library [split [string trim $::env(CHECK_LIBERTY)]] {
    read_liberty $library
}
foreach netlist [split [string trim $::env(CHECK_NETLISTS)]] {
    read_verilog $netlist
}
link_design $design

# Read the layout's parasitics, the top's and then each tile copy's
if {$side eq "layout"} {
    read_spef $::env(CHECK_SPEF)
    foreach tile [split [string trim $::env(CHECK_TILE_INSTANCES)]] {
        if {[get_cells -quiet $tile] eq ""} {
            error "views: no tile instance $tile in $design"
        }
        read_spef -path $tile $::env(CHECK_TILE_SPEF)
    }
    check_parasitics $result.parasitics
}

# Count port budgets from the clock edge at the clock port, where a view's
# arcs start, rather than from the registers' mean clock arrival, which a
# view does not have.
proc at_mean_arrival {clock} {
    list -clock $clock
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Take the uncertainty out, so that setup and hold read as the arcs' own
# values. The derates stay, as the constraints give them.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Drive the data and clock ports alike in both sessions
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
}
set_input_transition $::env(CHECK_DATA_SLEW) [all_inputs -no_clocks]
set_input_transition $::env(CHECK_CLOCK_SLEW) $clock_ports
puts "views: $side of $design at $corner, clocks [lmap clock [all_clocks] { get_full_name $clock }]"

# Write each input's setup and hold against the clock edge at its clock
# port, and each output's late and early clock-to-output
proc value {port property} {
    set time [get_property $port $property]
    if {$time eq "" || abs($time) > 1e20} {
        return -
    }
    format %.2f $time
}
set out [open $result w]
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    incr count
    if {$direction eq "input"} {
        set path [lindex [find_timing_paths -path_delay max -from $port] 0]
    } else {
        set path [lindex [find_timing_paths -path_delay max -to $port] 0]
    }
    if {$path eq ""} {
        puts $out "$name $direction untimed"
        continue
    }
    if {$direction eq "input"} {
        if {[get_property $path startpoint_clock] eq ""} {
            puts $out "$name input unclocked"
            continue
        }
        set clock [get_property $path endpoint_clock]
        set required [value $port required_max]
        set setup -
        if {$required ne "-"} {
            set setup [format %.2f [expr {[get_property $clock period] - $required}]]
        }
        puts $out "$name input [get_full_name $clock] setup $setup hold [value $port required_min]"
    } else {
        set clock [get_property $path startpoint_clock]
        puts $out "$name output [get_full_name $clock] late [value $port arrival_max] early [value $port arrival_min]"
    }
}
close $out
puts "views: $count ports written to $result"
