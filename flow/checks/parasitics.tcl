# Parasitics of one level for the own checks

source flow/lib/platform.tcl
set layout $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
set rules $platform/rcx_patterns.rules

# Read the level
puts "parasitics: reading $layout"
read_technology
read_corner TT
foreach lef [split [string trim [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]]] {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# Take the platform's layer resistances, which the technology LEF leaves
# out, so that extraction does not guess them from the wire sizes
source $platform/setRC.tcl

# Count the routed signal nets
set routed 0
set signals 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    incr signals
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "parasitics: $routed of $signals signal nets routed"
file mkdir [file dirname $spef]

# Extract a routed level
if {$routed > 0 && $routed >= 0.9 * $signals} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    puts "parasitics: extracted with [file tail $rules] into $spef"
    exit 0
}

# Estimate a placed level from placement, where asked. Exit 3 otherwise, so
# that the caller can run the estimate in a tool that writes it correctly.
if {![info exists ::env(CHECK_ESTIMATE)]} {
    puts "parasitics: not routed, so the estimate is left to the caller"
    exit 3
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $spef
puts "parasitics: estimated from placement into $spef"
