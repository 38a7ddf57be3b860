# Block top settings

set design hoya_bfn
set build $::env(LEVEL_BUILD)
set sdc constraints/hoya_bfn_func.sdc
set top_layer M7

# flow library
source flow/lib/platform.tcl
source flow/lib/stage.tcl

# tile and staging memory views
set tile_views [file join [file dirname $build] bfn_tile views]
set ram_lef $platform/lef/fakeregfile_64x64.lef
set ram_lib $nldm/fakeregfile_64x64.lib
if {![info exists corners]} {
    set corners SS
}
foreach view [concat $tile_views/bfn_tile.lef [lmap corner $corners { string cat $tile_views/bfn_tile_$corner.lib }]] {
    if {![file exists $view]} {
        error "setup: no $view, so make the tile's views first"
    }
}

# Read the slow corner, and the fast one too in stages that set corners
# before this file, for hold. The memory has a typical view alone, which
# serves every corner under its own derate.
read_corners $corners
if {[llength $corners] == 1} {
    read_liberty $ram_lib
    read_liberty $tile_views/bfn_tile_$corners.lib
} else {
    foreach corner $corners {
        read_liberty -corner $corner $ram_lib
        read_liberty -corner $corner $tile_views/bfn_tile_$corner.lib
    }
}
bar_cells

# floorplan
# Each band holds its units' cells and port buffers at this density before
# the clock tree and repair, and keeps at least the least rows.
set band_density 0.33
set least_channel 2.0
set least_column 8.0
set least_band 8.0
set least_north_gap 4.0
set core_margin 1.08
set tap_distance 25

# Hold the south band at the height of the released outline, so that the
# block's abstract keeps its size and pins. The capture's cells fit there
# at a slightly higher density than the band's own.
set held_south_height 12.672

# placement
set place_density 0.55

# Build the register trees from SLVT buffers, as the tile builds its own, so
# that the top's registers and the tiles' registers move alike over the
# corners.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew 25

# Clock groups of port registers ahead of the reference registers, those in
# no group, by each group's goal in ps at FF. A group is named by its first
# gates with the copies' prefix taken off. A group that launches into a tile
# stays within the tile's hold, (worst launched hold - 10 ps) / 0.95, about
# 19 ps for the west registers and 24 ps for the control bus. The park gates
# stay on the tree, because their enables, decoded from the control ports,
# keep only 22 ps of setup at SS. So do the staging-request registers, whose
# request logic from the ports left 6.8 ps of setup at SS in flat timing
# when they ran 14 ps ahead. The east registers are a group of goal 0: they
# stay on the registers' mean, fed from tile 7's trunk net through a chain
# as long as the tile's latency.
set branch_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set group_offsets {
    u_edge_out_* 0
    u_edge_in_* 15
    u_ctrl_bus_g_tile_*_u_cross_gate_* 15
}
set trunk_groups {u_edge_out_* 7}
set trunk_feed_buffer BUFx16f_ASAP7_75t_SL

# The tiles' trunk runs in the south band under the tiles' clock pins, and
# is delayed in steps of about one buffer at FF. Routed and extracted, the
# tiles came out 7.6 ps further ahead of the registers at FF than the
# estimate at the tree had them (run record 008), so the tree aims that far late,
# for tiles 4 ps ahead at FF once routed.
set trunk_buffer BUFx12_ASAP7_75t_SL
set trunk_depth 3.0
set trunk_rounds 3
set trunk_delay_step 15.0
set trunk_routed_lead 7.6
set trunk_aim -4.0

# Clock the memories at least 70 ps ahead of the registers' mean at SS,
# so that the tile's write data meet the memory's 50 ps hold without delay
# cells. Each gate is fed from its tile's trunk net, with delay buffers of
# about 20 ps each at SS where its memory pin comes earlier than that. The
# memory's read data keep over 100 ps of hold into the tile's staging
# register at FF.
set ram_clock_lead 70.0
set ram_delay_step 20.0
set ram_gate_cell ICGx4_ASAP7_75t_L
set ram_clock_buffer BUFx12_ASAP7_75t_SL
set ram_gate_gap 1.0

# Repair after the tree with some setup and hold in hand for the routes.
# The setup margins of each repair also cover the tiles' registers, which
# come out about 10 ps behind the top's at SS, because flat timing moves
# the block's port budgets by that much.
set cts_setup_margin 30
set hold_margin 10
set hold_buffer_percent 80

# Delay cells for hold: the RVT cells of 2 to 4 stages give 26 to 46 ps at
# FF for 0.073 to 0.102 um2 and about 0.04 nW of leakage, the most delay for
# their area and leakage in the library, so that most bits need one cell.
set hold_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The place and route tool's own options and forms
source tools/layout.tcl

# Every port register stays within 5% of the period of the registers' mean
# clock arrival at every corner, as sign-off's clock check asks.
set port_skew_bar 44.4

# routing
set route_adjustment 0.25
set route_setup_margin 20

# Hold repair keeps this much more setup in hand than the setup repairs.
# A control port's hold cells sit behind the update logic and delay the
# update's path too, which at SS counts the port budget from a later
# reference in flat timing than here: with no more in hand, flat setup from
# the ports fell to +2.6 ps.
set hold_setup_extra 10

# Balance the tiles on extracted wires. The block's input ports keep about
# 9 ps of hold at FF and 15 ps of setup at SS, the routed repair's margins
# with what it leaves over; the balance acts once the tiles' offset takes
# more than 0.6 of either, with at most two buffers ahead of a root, each of
# the drive that comes nearest.
set balance_hold_room 9.0
set balance_setup_room 15.0
set balance_spill 0.6
set balance_buffers 2
set balance_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                   BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# routed repair
# A group clocked ahead is trimmed on extracted wires where it misses its
# goal by more than this.
set group_tolerance 4.0
set eco_setup_margin 15
set eco_hold_margin 10
# Hold cells are taken back where their ends keep this much over the
# margin, because sign-off read the ends of a trial with 2 ps up to 4.8 ps
# shorter than the timer here (run record 029). A pair becomes one HB4,
# counted at its shortest delay at FF in the layout of run record 028.
set recovery_guard 5.0
set recovery_merge_cell HB4xp67_ASAP7_75t_R
set recovery_merge_delay 33.0
# A port's input buffer goes to RVT where its ends have less than this
# over the recovery's floor at FF.
set port_swap_reach 20.0
set scan_entry_guard 10.0
set scan_entry_cell HB2xp67_ASAP7_75t_R
# Sign-off read the memories' inputs up to 10 ps shorter of hold at FF
# than the timer here (run record 029).
set memory_hold_guard 10.0
set memory_entry_cell HB2xp67_ASAP7_75t_R
# Each threshold needs fillers of its own implant beside it.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
