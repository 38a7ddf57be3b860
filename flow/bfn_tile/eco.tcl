# Stage tile routed repair

set corners {SS FF}
source flow/bfn_tile/setup.tcl
set ::clock_tree_built 1
load_stage route
source flow/bfn_tile/report.tcl

# Time the routed tile on extracted wires.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_for_timing {*}$extraction
read_sdc $sdc
report_stage eco_start

# Repair the last setup and hold misses on the routed tile, with the scan
# enable free for the shift paths' hold; each round is routed again,
# extracted and kept only if it gains. Hold aims 2 ps past the margin,
# since the tile's sign-off floor is the 5.3 ps of release 1.3 and its
# extraction differs a little from this one.
unset_case_analysis [get_ports scan_en]
repair_routed $eco_setup_margin [expr {$eco_hold_margin + 2}] $extraction [list {*}$hold_repair_options -setup_margin $eco_setup_margin]
set_case_analysis 0 [get_ports scan_en]
global_connect

# Pad the scan hops that the repair leaves near the margin
# The repair pads only ends that miss the hold margin, and sign-off's own
# extraction read one hop 0.3 ps under this timer. A hop between scan flops
# has the whole shift period for setup, so a delay cell on its scan input
# costs nothing that is timed in the functional mode.
extract_for_timing {*}$extraction
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set padded {}
foreach load [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"] {
    set paths [find_timing_paths -path_delay min -scenes FF -to $load]
    if {![llength $paths]} continue
    set slack [expr {[[lindex $paths 0] slack] * 1e12}]
    if {$slack < $eco_hold_margin + $scan_hop_guard} {
        lappend padded [list [get_full_name [get_cells -of_objects $load]] $slack]
    }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: [llength $padded] scan hops under [expr {$eco_hold_margin + $scan_hop_guard}] ps at FF"
if {[llength $padded]} {
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    set touched {}
    foreach entry $padded {
        lassign $entry name slack
        insert_buffer -buffer_cell $scan_hop_cell -load_pins [get_pins $name/SI] -buffer_name scan_hop -net_name scan_hop
        set driver [[[[$block findInst $name] findITerm SI] getNet] getITerms]
        foreach iterm $driver {
            if {[$iterm isOutputSignal]} { lappend touched [$iterm getInst] }
        }
        puts [format "eco: delay cell on the scan hop into %s, %.1f ps at FF" $name $slack]
    }
    detailed_placement
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/scan_hop_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# Check the routes and antennas after the repair.
check_routes $build/reports/eco_drc.rpt
puts "eco: [check_antennas -report_file $build/reports/eco_antennas.txt] antenna violations"

# Save before the last extraction, which drops the router's patches.
save_stage eco

# timing on extracted wires
extract_for_timing {*}$extraction
read_sdc $sdc
report_stage eco
