# First-error capture ECO settings

# The ECO starts from the frozen top's routed database and times the
# patched constraints.
source flow/hoya_bfn/setup.tcl
set frozen_build [file join [file dirname $build] hoya_bfn]
set sdc [file join [file dirname $build] eco src constraints hoya_bfn_func.sdc]
set shift_sdc [file join [file dirname $build] eco src constraints hoya_bfn_shift.sdc]
set plan $build/eco_plan.tcl

# Copies of the synthesized logic drive a few loads here, where the patched
# netlist may have sized them for a wide fanout.
set copy_drive_limit {INV 3 BUF 4}

# The new clock sinks' leaf buffer is fed this many tree levels above the
# leaf that the plan chose, through these delay buffers.
set clock_levels_up 1
set clock_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# buffer of the new flops' and gates' scan enables
set scan_enable_buffer BUFx6f_ASAP7_75t_R

# A new clock gate drives at most this many registers, so that its clock
# reaches them near the tree's leaves; a larger one is split into copies.
set clock_gate_fanout 16

# The new core flops join this many core chains, each under 20 flops, so
# that every chain stays within the scan check's 1% of an even split. The
# ring flop joins chain 32 ahead of a register of the ring's settings.
set core_chain_groups 5
set ring_chain_entry {u_config_ring.settings_q*}

# repair of the ECO's own nets
# The frozen top keeps +9.0 ps of hold at FF in sign-off. The new paths
# keep a margin above that, and sign-off's extraction reads some clock nets
# up to 4.5 ps later than the flow's.
set eco_route_setup_margin 30
set eco_route_hold_margin 14
set eco_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Delay cells for the ends that hold repair leaves, with their delay in ps
# at FF, smallest first
set eco_pad_cells {{HB1xp67_ASAP7_75t_R 15} {HB2xp67_ASAP7_75t_R 26} {HB3xp67_ASAP7_75t_R 36} {HB4xp67_ASAP7_75t_R 46}}
