# Port slacks of a routed level under one set of constraints

source flow/lib/platform.tcl
source flow/checks/common.tcl
set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_DEF)
set result $::env(CHECK_RESULT)

# Read one corner, the macros' views and the routed level
read_corner $corner
foreach library [split [string trim $::env(CHECK_LIBERTY)]] {
    read_liberty $library
}
read_technology
foreach lef [split [string trim $::env(CHECK_LEFS)]] {
    read_lef $lef
}
read_def $layout
read_spef $::env(CHECK_SPEF)
check_parasitics $result.parasitics

# Read the constraints as the flow reads its own
set clocks [read_constraints $::env(CHECK_SDC)]
puts "slack: $::env(CHECK_SDC) on [file tail $layout] at $corner, clocks $clocks"

# Write each port's worst setup and hold slack in ps
proc slack {port side} {
    set time [get_property $port slack_$side]
    if {$time eq "" || $time eq "INF" || abs($time) > 1e20} {
        return -
    }
    format %.3f $time
}
set out [open $result w]
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $out "[get_full_name $port] [get_property $port direction] setup [slack $port max] hold [slack $port min]"
    incr count
}
close $out
puts "slack: $count ports written to $result"
