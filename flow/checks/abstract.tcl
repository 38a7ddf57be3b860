# Pins and obstructions of the block abstract

source flow/lib/platform.tcl
set abstract $::env(CHECK_LEF)
set design $::env(CHECK_TOP)

# Read the abstract as a library cell
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "abstract: no macro $design in $abstract"
    exit 1
}
set tech [[ord::get_db] getTech]
set highest_signal [[$tech findLayer M7] getRoutingLevel]

# Count the signal pins by layer and the supply ports
set faults 0
set signal_layers [dict create]
set supply_ports [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        set layers [lsort -unique [lmap box [$mpin getGeometry] { [$box getTechLayer] getName }]]
        if {$supply} {
            dict lappend supply_ports $name $layers
            continue
        }
        foreach layer $layers {
            dict incr signal_layers $layer
            if {[[$tech findLayer $layer] getRoutingLevel] > $highest_signal} {
                puts "abstract: signal pin $name on $layer, above M7"
                incr faults
            }
        }
    }
}
dict for {layer count} $signal_layers {
    puts "abstract: $count signal pins on $layer"
}

# Match the supply ports with the bump array
set bumps [dict create]
set file [open $::env(CHECK_BUMPS)]
gets $file
while {[gets $file line] >= 0} {
    dict incr bumps [lindex [split $line ,] 0]
}
close $file
foreach net {VDD VSS} {
    set ports [expr {[dict exists $supply_ports $net] ? [dict get $supply_ports $net] : {}}]
    set layers [lsort -unique [concat {*}$ports]]
    set expected [expr {[dict exists $bumps $net] ? [dict get $bumps $net] : 0}]
    puts "abstract: $net [llength $ports] ports on $layers for $expected bumps"
    if {[llength $ports] != $expected || $expected == 0 || $layers ne "M9"} {
        puts "abstract: $net ports do not match the bumps on M9"
        incr faults
    }
}

# List the obstructions by layer
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "abstract: obstructions on $obstructed"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
        puts "abstract: no obstruction on $layer"
        incr faults
    }
}

if {$faults} {
    puts "abstract: $faults faults in $abstract"
    exit 1
}
puts "abstract: $abstract read back, pins and obstructions as expected"
