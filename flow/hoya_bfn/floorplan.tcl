# Block top floorplan

source flow/hoya_bfn/setup.tcl

# netlist
read_technology
read_lef $ram_lef
read_lef $tile_views/bfn_tile.lef
read_verilog $build/synth/$design.v
link_design $design
read_sdc $sdc

set block [ord::get_db_block]

# Measure a master or an instance's pin in microns
proc microns {value} {
    ord::dbu_to_microns $value
}

proc pin_shape {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    list $layer [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the tiles and the staging memories
set tiles {}
set rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bfn_tile"} {
        lappend tiles $inst
    } elseif {$master eq "fakeregfile_64x64"} {
        lappend rams $inst
    }
}
if {[llength $tiles] != 8 || [llength $rams] != 8} {
    error "expected 8 tiles and 8 staging memories, found [llength $tiles] and [llength $rams]"
}

# Order the tiles west to east along the data path
proc next_tile {tile} {
    set net [[$tile findITerm {east_valid_o[0]}] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $tile && [[$inst getMaster] getName] eq "bfn_tile"} {
            return $inst
        }
    }
    return ""
}

set followed {}
foreach tile $tiles {
    set next [next_tile $tile]
    if {$next ne ""} {
        dict set followed $next $tile
    }
}
foreach tile $tiles {
    if {![dict exists $followed $tile]} {
        set row_of_tiles [list $tile]
    }
}
while {[set next [next_tile [lindex $row_of_tiles end]]] ne ""} {
    lappend row_of_tiles $next
}
if {[llength $row_of_tiles] != 8} {
    error "the tiles do not chain east to west: [lmap tile $row_of_tiles { $tile getName }]"
}
puts "floorplan: tiles west to east: [lmap tile $row_of_tiles { $tile getName }]"

# Number each tile as its instance name does, which is also its slice of the control ports
set tile_index {}
foreach tile $row_of_tiles {
    dict set tile_index $tile [regsub {^\D*(\d+)$} [$tile getName] {\1}]
}

# Pair each memory with the tile that reads it
set ram_of {}
foreach ram $rams {
    foreach iterm [[[$ram findITerm {rdata_out[0]}] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bfn_tile"} {
            dict set ram_of [[$iterm getInst] getName] $ram
        }
    }
}

# Sum the top's own cell area by unit, each flop at the size of the scan flop that replaces it
proc unit_area {pattern} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match $pattern [$inst getName]]} continue
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> size]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_L]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Sum the area of the buffers that the ports of a side will get
proc port_area {patterns} {
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                incr count
                break
            }
        }
    }
    expr {$count * [microns [$buffer getWidth]] * [microns [$buffer getHeight]]}
}

# Snap up to a grid
proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

# Tile origins stay on a common multiple of the tracks and sites (M3, M5 and the site in x, M4 and M6 in y),
# so that the tiles' pins and the top's tracks coincide.
set x_grid 0.432
set y_grid 0.192
set row_height 0.270

# Size the bands
# Each band holds its units and its ports' buffers at the band density, inside the core margin and
# the rows' halo around the macros.
set tile_pitch [snap [expr {$tile_width + $least_channel}] $x_grid]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > 10.0} {
    error "channel of $channel um is over 10 um"
}
set tiles_span [expr {8 * $tile_pitch - $channel}]
set halo_x [expr {$channel / 2 + 0.1}]
set halo_y 1.08

set west_area [expr {[unit_area u_edge_in*] + [port_area {west_*}]}]
set east_area [expr {[unit_area u_edge_out*] + [port_area {east_*}]}]
set south_area [expr {[unit_area u_ctrl_bus*] + [unit_area u_config_ring*] + [unit_area u_err_flags*] \
                      + [port_area {ctrl_* stg_* ring_* scan_*}]}]
set north_area [expr {[unit_area u_stage_ctrl*] + [unit_area u_stage_ram*]}]

set west_rows [expr {max($least_column, $west_area / $band_density / $tile_height)}]
set east_rows [expr {max($least_column, $east_area / $band_density / $tile_height)}]
set south_rows [expr {max($least_band, $south_area / $band_density / $tiles_span)}]
set north_rows [expr {max($least_north_gap, $north_area / $band_density / $tiles_span)}]

set west_width [snap [expr {$core_margin + $west_rows + $halo_x}] $x_grid]
set east_width [snap [expr {$core_margin + $east_rows + $halo_x}] $x_grid]
set south_height [snap [expr {$core_margin + $south_rows + $halo_y}] $y_grid]
if {$held_south_height ne ""} {
    puts [format "floorplan: south band held at %.3f um, %.3f um at the band density" $held_south_height $south_height]
    set south_height $held_south_height
}
set north_gap [snap [expr {$north_rows + 2 * $halo_y}] $row_height]

set die_width [snap [expr {$west_width + $tiles_span + $east_width}] $x_grid]
set die_height [snap [expr {$south_height + $tile_height + $north_gap + $ram_height + $core_margin}] $row_height]
set north_height [expr {$die_height - $south_height - $tile_height}]

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
          $die_width $die_height $tile_width $tile_height $tile_pitch $channel]
puts [format "floorplan: west column %.3f um, east column %.3f um, south band %.3f um, north band %.3f um" \
          $west_width $east_width $south_height $north_height]
puts [format "floorplan: cell area west %.1f, east %.1f, south %.1f, north %.1f um2" \
          $west_area $east_area $south_area $north_area]

# Make the die, rows and tracks
# The core stays a few rows inside the die, so that the outer rails get their vias to M5.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site asap7sc7p5t \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
source flow/lib/rc.tcl

# Place the tiles in a row
set tile_x {}
for {set k 0} {$k < 8} {incr k} {
    set tile [lindex $row_of_tiles $k]
    set x [expr {$west_width + $k * $tile_pitch}]
    place_macro -macro_name [$tile getName] -location [list $x $south_height] -orientation R0 -exact
    $tile setPlacementStatus FIRM
    lappend tile_x $x
}

# Place each memory upright and centred over its tile
# The memory's pins sit on M4 along its west edge, 96 nm apart, and are reached by M4 wires along the
# tracks, so the memory moves onto the M4 track grid after a first placement. Turned with its pin edge
# towards the tile, each pin would need a via from M5 whose M4 landing breaks the end-of-line rules
# against its neighbours' at that pitch, which the router found at every pin.
set m4_offset 0.012
set m4_pitch 0.048
set m5_offset 0.012
set m5_pitch 0.048
set ram_y [expr {$die_height - $core_margin - $ram_height}]
for {set k 0} {$k < 8} {incr k} {
    set tile [lindex $row_of_tiles $k]
    set ram [dict get $ram_of [$tile getName]]
    set x [expr {[lindex $tile_x $k] + ($tile_width - $ram_width) / 2}]
    place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation R0 -exact
    set pin_y [lindex [pin_shape $ram {rdata_out[0]}] 2]
    set shift [expr {$m4_offset + floor(($pin_y - $m4_offset) / $m4_pitch) * $m4_pitch - $pin_y}]
    $ram setPlacementStatus PLACED
    place_macro -macro_name [$ram getName] -location [list $x [expr {$ram_y + $shift}]] -orientation R0 -exact
    $ram setPlacementStatus FIRM
}

# Cut the rows around the macros and add taps
# The channels between tiles get no rows at all, so that the tile-to-tile wires run straight through them.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 2.0
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Place the west and east data pins at the heights of the tiles' own pins
set west_tile [lindex $row_of_tiles 0]
set east_tile [lindex $row_of_tiles end]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match west_* $name]} {
        lassign [pin_shape $west_tile $name] layer x y
        place_pin -pin_name $name -layer $layer -location [list 0.1 $y] -force_to_die_boundary
    } elseif {[string match east_* $name]} {
        lassign [pin_shape $east_tile $name] layer x y
        place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.1}] $y] -force_to_die_boundary
    }
}

# Check that every data pin faces its tile pin
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match west_* $name]} {
        set tile $west_tile
    } elseif {[string match east_* $name]} {
        set tile $east_tile
    } else {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($y - [lindex [pin_shape $tile $name] 2]) > 0.001} {
        error "floorplan: pin $name at y $y is off its tile pin"
    }
}

# Gather the south pins with the x that each would like
# Control for tile k enters under tile k, beside the tile's own control pin. The staging request and
# the update bit enter together under the tile's centre, because each of them is decoded as a whole.
# The clock enters at the south centre, the ring at the south-west corner.
set wanted {}
for {set k 0} {$k < 8} {incr k} {
    set tile [lindex $row_of_tiles $k]
    set index [dict get $tile_index $tile]
    for {set bit 0} {$bit < 384} {incr bit} {
        lappend wanted [list [lindex [pin_shape $tile "ctrl_i\[$bit\]"] 1] "ctrl_i\[[expr {384 * $index + $bit}]\]"]
    }
    set middle [expr {[lindex $tile_x $k] + $tile_width / 2}]
    for {set bit 0} {$bit < 54} {incr bit} {
        lappend wanted [list $middle "stg_ctrl_i\[[expr {54 * $index + $bit}]\]"]
    }
    lappend wanted [list $middle "ctrl_upd_i\[$index\]"]
    for {set chain 0} {$chain < 4} {incr chain} {
        set x [lindex [pin_shape $tile "scan_in\[$chain\]"] 1]
        lappend wanted [list $x "scan_in\[[expr {4 * $index + $chain}]\]"]
        set x [lindex [pin_shape $tile "scan_out\[$chain\]"] 1]
        lappend wanted [list $x "scan_out\[[expr {4 * $index + $chain}]\]"]
    }
}
set centre [expr {$die_width / 2}]
foreach name {core_clk core_rst_n scan_en} {
    lappend wanted [list $centre $name]
}
foreach name {ring_clk ring_rst_n ring_data_i ring_shift_i ring_update_i ring_data_o {scan_in[32]} {scan_out[32]}} {
    lappend wanted [list [expr {$west_width / 2}] $name]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match west_* $name] && ![string match east_* $name] && [lsearch -exact -index 1 $wanted $name] < 0} {
        error "pin $name has no side"
    }
}

# Place the south pins in x order on every second M5 track
# Each pin takes the free slot nearest the x it wants, or the next one east of the pin before it.
set slot_pitch [expr {2 * $m5_pitch}]
set slot_count [expr {int(($die_width - 2 * $m5_offset) / $slot_pitch)}]
set last -1
foreach entry [lsort -real -index 0 $wanted] {
    lassign $entry x name
    set slot [expr {max($last + 1, int(round(($x - $m5_offset) / $slot_pitch)))}]
    if {$slot >= $slot_count} {
        error "south edge is full at $name"
    }
    place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $slot * $slot_pitch}] 0.1] -force_to_die_boundary
    set last $slot
}

# Fence the first staging stage of each tile beside its request pins
# The stage registers would else drift north towards the second stage, which leaves the port's
# short budget a wire across the tile. Each fence spans the request pins and the rows under the tile.
set tiles_bottom [expr {$south_height - $halo_y}]
foreach index [dict values $tile_index] {
    set pins_x {}
    for {set bit 0} {$bit < 54} {incr bit} {
        set box [[lindex [[$block findBTerm "stg_ctrl_i\[[expr {54 * $index + $bit}]\]"] getBPins] 0] getBBox]
        lappend pins_x [microns [$box xMin]]
    }
    set pins_x [lsort -real $pins_x]
    set region [odb::dbRegion_create $block staging_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu [expr {[lindex $pins_x 0] - 1.0}]] [ord::microns_to_dbu $core_margin] \
        [ord::microns_to_dbu [expr {[lindex $pins_x end] + 1.0}]] [ord::microns_to_dbu $tiles_bottom]
    set pattern [format {^u_ctrl_bus\.g_tile\[%d\]\.(stage1_|u_write_gate|u_read_gate)} $index]
    set fenced 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            $region addInst $inst
            incr fenced
        }
    }
    puts [format "floorplan: %d cells of the first staging stage of tile %d fenced at x %.1f to %.1f um" \
              $fenced $index [lindex $pins_x 0] [lindex $pins_x end]]
}

# Fence the configuration ring into the south-west corner beside its pins
# The ring's cells would else scatter into the north band, and their wires over the tiles could not be
# buffered.
set region [odb::dbRegion_create $block configuration_ring]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $core_margin] [ord::microns_to_dbu $core_margin] \
    [ord::microns_to_dbu [expr {$west_width - $halo_x}]] [ord::microns_to_dbu $tiles_bottom]
set fenced 0
foreach inst [$block getInsts] {
    if {[string match u_config_ring.* [string map {\\ {}} [$inst getName]]]} {
        $region addInst $inst
        incr fenced
    }
}
puts "floorplan: $fenced cells of the configuration ring fenced into the south-west corner"

save_stage floorplan
