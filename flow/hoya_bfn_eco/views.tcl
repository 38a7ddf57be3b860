# Block abstract and timing view of the ECO's top

# Read one corner alone, the tile's view of the same corner and the memory's
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners $corner
source flow/hoya_bfn_eco/setup.tcl

# Copy the block's constraints without their driving cells, because the
# line that names them covers the clock ports too, and a driving cell on a
# clock port would count into every arc of the view.
set views $build/views
file mkdir $views
set source [open $sdc]
set sdc $views/hoya_bfn_views.sdc
set copy [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trimleft $line]]} {
        puts $copy $line
    }
}
close $source
close $copy

# Load the routed top
if {![file exists $build/final/$design.odb]} {
    error "views: no routed top in $build/final"
}
load_stage final/$design
set_propagated_clock [all_clocks]
puts "views: $corner view from $build/final/$design.odb"

# Extract the top's own wires, then time on them
set spef $views/${design}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Write the abstract once, from the slow session, and the corner's timing
# view. The abstract has the M9 straps as supply pins; a later step puts a
# port at each bump in their place.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/${design}_straps.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
file delete $spef

# Record what the views were made from
set record [open $views/${design}_$corner.source w]
puts $record "database [file normalize $build/final/$design.odb]"
puts $record "tile view [file normalize $tile_views/bfn_tile_$corner.lib]"
puts $record "memory view $ram_lib"
close $record
puts "views: wrote $views/${design}_$corner.lib"
