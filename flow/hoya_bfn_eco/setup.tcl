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

# The new flops join the core chain that starts at the sticky flags and the
# ring chain beside the ring's settings, ahead of these registers.
set core_chain_entry {u_err_flags.flag_q*}
set ring_chain_entry {u_config_ring.settings_q*}

# repair of the ECO's own nets
# The frozen top keeps +9.0 ps of hold at FF in sign-off. The new paths
# keep a margin above that, and sign-off's extraction reads some clock nets
# up to 4.5 ps later than the flow's.
set eco_route_setup_margin 30
set eco_route_hold_margin 14
set eco_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
