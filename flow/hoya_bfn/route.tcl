# Block top routing

set corners {SS FF}
set ::clock_tree_built 1
source flow/hoya_bfn/setup.tcl
load_stage cts
source flow/hoya_bfn/report.tcl

# Route globally and stop on any overflow
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
global_route -congestion_report_file $build/reports/route_congestion.rpt

# Repair on the global routes, with the scan enable free for the shift
# paths' hold, and update the routes of the cells that moved.
estimate_parasitics -global_routing
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold {*}$hold_repair_options -setup_margin [expr {$route_setup_margin + $hold_setup_extra}] \
    -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage global_route

# Cure antennas on the global routes, where the rules name any
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# Fill the rows ahead of detailed routing, so that the router sees the
# decaps' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail up to the top layer and check antennas again
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
puts "route: $antennas antenna violations"

# Save before extraction, which drops the router's patches
save_stage route

# timing on extracted wires
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc
report_stage route
