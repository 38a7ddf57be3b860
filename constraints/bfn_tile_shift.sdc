# Stage tile, scan shift mode

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en high, so that every flop loads its scan input and every
# clock gate is open for the shift.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Drive the clock port alike for sign-off. A timing view is written without
# this line, because its driving cell would count into every arc of the view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]

# port budgets against the mean register clock, from one named register
source /opt/signoff/sdc.tcl
source constraints/reference_offsets.tcl
set outside [at_mean_arrival core_clk]

# Count every budget from this east data register once the tree is built,
# rather than from the register that each timer finds nearest the mean.
# Sign-off chose it at SS for release 1.3, and it shares the east branch of
# the tree with the registers behind the outputs. Each budget is shifted by
# the register's offset from the mean, as each timer reads it, so that the
# budgets still count from the mean of all registers, which the west
# registers pull some 6 ps ahead of the east ones. Maximum delays take the
# slow corner's offset and minimum delays the fast one's.
set late_offset 0.0
set early_offset 0.0
if {[dict exists $outside -reference_pin]} {
    set reference [get_pins {u_east.g_word\[114\].data_q\[2\]$_DFF_P_/CLK}]
    dict set outside -reference_pin $reference
    lassign [reference_offsets core_clk $reference] late_offset early_offset
}

# Every port has 4 ns in shift. The hold rule is that of the functional
# mode, since it does not depend on the period.
set inputs [get_ports {west_data_i* west_valid_i* ctrl_i* stg_wgrp_i* stg_wmask_i* stg_rgrp_i* stg_rmask_i* stg_rdata_i* core_rst_n scan_in*}]
set outputs [get_ports {east_data_o* east_valid_o* stg_wdata_o* err_o scan_out*}]

# scan chains and all other ports
set_input_delay {*}$outside -max [expr {4000 - $late_offset}] $inputs
set_input_delay {*}$outside -min [expr {20 - $early_offset}] $inputs
set_output_delay {*}$outside -max [expr {4000 + $late_offset}] $outputs
set_output_delay {*}$outside -min [expr {-20 + $early_offset}] $outputs
