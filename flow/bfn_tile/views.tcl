# Stage tile abstract and timing view

set design bfn_tile
set build $::env(LEVEL_BUILD)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set top_layer M6

# flow library
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source tools/layout.tcl

# Read one corner alone, because with several loaded every view takes the
# slow corner's clock-to-output.
read_corner $corner
bar_cells

# Copy the tile's constraints without their driving cells, because a driving
# cell on the clock port would count into every arc of the view.
set views $build/views
file mkdir $views
set sdc $views/bfn_tile_views.sdc
set source [open constraints/bfn_tile_func.sdc]
set copy [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trimleft $line]]} {
        puts $copy $line
    }
}
close $source
close $copy

# Take the latest stage that the tile has saved
foreach stage {final eco route cts stitch place scan pdn floorplan} {
    if {[file exists $build/$stage.odb]} break
}
if {![file exists $build/$stage.odb]} {
    error "views: the tile has no saved stage in $build"
}
load_stage $stage
puts "views: $corner view from $build/$stage.odb"

# Propagate the clock once the tree is built, so that the view carries the
# tile's insertion delay
if {$stage in {final eco route cts}} {
    set_propagated_clock [all_clocks]
}

# Estimate wires once cells are placed
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller] && [$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$stage in {final eco route}} {
    extract_for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$placed} {
    estimate_parasitics -placement
}

# Write the abstract once, from the slow session, and the corner's timing view
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/bfn_tile.lef
}
write_timing_model -library_name bfn_tile_$corner -cell_name bfn_tile $views/bfn_tile_$corner.lib

# Record how far the registers' mean clock arrival lies after the midpoint
# of the earliest and latest register, which is what the view's clock tree
# paths give. The top's balance adds it, since the west registers run ahead
# and leave the mean well after that midpoint.
set mean_offset 0.0
if {$stage in {final eco route cts}} {
    set ::clock_tree_built 1
    set sinks [::clock_arrival::sinks core_clk]
    set latencies [dict values [lindex [dict values $sinks] 0]]
    if {![llength $latencies]} {
        error "views: no register latencies of core_clk at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set middle [expr {([tcl::mathfunc::min {*}$latencies] + [tcl::mathfunc::max {*}$latencies]) / 2}]
    set mean_offset [expr {$mean - $middle}]
    puts [format "views: %s registers' mean %.1f ps, %.1f ps after the midpoint of their latencies" \
              $corner $mean $mean_offset]
}
set offset_file [open $views/bfn_tile_$corner.offset w]
puts $offset_file [format "mean_offset_ps %.3f" $mean_offset]
close $offset_file

# Record what the views were made from
set record [open $views/bfn_tile_$corner.source w]
puts $record "stage $stage"
puts $record "database [file normalize $build/$stage.odb]"
puts $record "placed $placed"
close $record
puts "views: wrote $views/bfn_tile_$corner.lib from the $stage stage"
