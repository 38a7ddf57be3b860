# Block top, functional mode

# core clock
set core_period 888.8
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# configuration ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the staging memories by 10%, because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Hold scan_en low, so that every flop loads its data input and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports ring_data_o]

# port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# The layout flow may name the reference register itself. With two corners
# in one session the register above serves both, while sign-off and flat
# timing time one corner at a time and each finds its own.
if {[info exists ::core_reference_pin]} {
    set core_outside [list -clock core_clk -reference_pin [get_pins $::core_reference_pin]]
}
set ring_outside [at_mean_arrival ring_clk]

# west data
set west_inputs [get_ports {west_data_i[*] west_valid_i[*]}]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# east data
set east_outputs [get_ports {east_data_o[*] east_valid_o[*]}]
set_output_delay {*}$core_outside -max 400 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# south control
set control_inputs [get_ports {ctrl_i[*] ctrl_upd_i[*] stg_ctrl_i[*]}]
set_input_delay {*}$core_outside -max 490 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs

# configuration ring
set ring_inputs [get_ports {ring_data_i ring_shift_i ring_update_i}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_data_o]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_data_o]

# scan chains 0 to 31 on core_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# scan chain 32 on ring_clk
set_input_delay {*}$ring_outside -max 400 [get_ports {scan_in[32]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$ring_outside -max 400 [get_ports {scan_out[32]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[32]}]

# resets
# Each reset input is asynchronous to its clock and enters through a two-flop synchronizer.
# Its wire to the first stage is bounded to one core period, and its hold check is cut because
# the synchronizer resolves an early change.
set core_reset_sync [get_pins {u_core_reset_sync?meta_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set ring_reset_sync [get_pins {u_ring_reset_sync?meta_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# crossings between core_clk and ring_clk
# The ring's settings are quasi-static levels that reach core_clk through a two-flop synchronizer
# on each bit. The wire from the ring's register to the first stage is bounded to one core period,
# and hold is cut because the synchronizer resolves a change that lands on the edge.
set core_sync_inputs [get_pins {u_config_ring?u_net_en_sync?meta_q*/D u_config_ring?u_stg_en_sync?meta_q*/D u_config_ring?u_err_clear_sync?meta_q*/D u_config_ring?u_err_first_sync?meta_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_inputs

# The sticky error flags reach ring_clk through a two-flop synchronizer on each bit, and are
# bounded and cut for hold for the same reason.
set ring_sync_inputs [get_pins {u_config_ring?u_err_flag_sync?meta_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $ring_sync_inputs
