# Stage tile settings

set design bfn_tile
set build $::env(LEVEL_BUILD)
set sdc constraints/bfn_tile_func.sdc
set top_layer M6

# flow library
source flow/lib/platform.tcl
source flow/lib/stage.tcl

# Read the slow corner, and the fast one too in stages that set corners
# before this file, for hold.
if {![info exists corners]} { set corners SS }
read_corners $corners
bar_cells

# outline
set utilization 0.52
set aspect 2.5
set core_margin 1.08
set tap_distance 25

# Hold the core of the first routed tile, since the top's floorplan and its
# M7 straps over the tile's supply pins follow that outline. An empty list
# sizes the core from the netlist.
set held_core {53.244 133.110}

# placement
set place_density 0.62
set register_gap 0.9
set hold_parks 0

# Repair setup with 30 ps in hand for the skew that the clock tree brings.
set setup_margin 30

# Build the clock tree from SLVT buffers, whose lower delay keeps the
# insertion delay under the 250 ps that the root gate's same-cycle enable
# allows. Keep all registers within 35 ps, since nearly every register lies
# on a port path and must stay within 5% of the period of the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew 35

# Repair after the tree with some setup in hand for the routes. The larger
# setup margin brings back the root gate's enable, whose logic placement
# sized down under ideal clocks. The hold margin stays small, because the
# east outputs must hold 20 ps past the mean arrival at FF and still leave
# within 180 ps of it at SS, and every hold buffer there costs twice to
# three times its FF delay at SS.
set cts_setup_margin 40
set hold_margin 5

# The place and route tool's own options and forms, among them the repair
# that pads only the ends missing the hold margin. The delay cells stay
# barred, since their delay at SS is 2.4 times that at FF: on an east output
# one of them took 64 ps of setup at SS for 23 ps of hold at FF.
source tools/layout.tcl

# routing
set route_adjustment 0.25
set route_setup_margin 10

# Fill each gap with decaps and fillers of its neighbours' threshold.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# routed repair
set eco_setup_margin 5
set eco_hold_margin 5

# Scan hops under the margin and this guard at FF get a delay cell.
set scan_hop_guard 2.0
set scan_hop_cell HB2xp67_ASAP7_75t_R
