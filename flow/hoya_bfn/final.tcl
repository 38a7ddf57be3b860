# Block top final layout

set corners {SS TT FF}
set ::clock_tree_built 1
source flow/hoya_bfn/setup.tcl
load_stage eco
source flow/hoya_bfn/report.tcl

# Check the routing rules once more and stop on any marker
file mkdir $build/final
drt::check_drc -output_file $build/reports/final_drc.rpt
set report [open $build/reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "final: $markers routing rule markers"

# Stop on a cell whose supply pins are on no net
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    error "final: $open_supply supply pins on no net"
}

# Write the layout and netlist that sign-off and the GDS merge read
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/final/$design.v
puts "final: $build/final/$design.def, .odb and .v"
if {$markers} {
    error "final: $markers routing rule markers in $build/reports/final_drc.rpt"
}

# Report the clocks at every corner on extracted wires, and stop where a
# port register lies farther from the registers' mean than the skew bar
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc
report_clocks final
set file [open $build/reports/final_clocks.txt]
set text [read $file]
close $file
set found 0
foreach {line corner skew} [regexp -all -inline -line {^(\S+) core_clk .* port_register_skew_ps ([\d.]+)} $text] {
    incr found
    if {$skew > $port_skew_bar} {
        error "final: a port register lies $skew ps from the mean at $corner, over the $port_skew_bar ps bar"
    }
}
if {$found != [llength $corners]} {
    error "final: $found of [llength $corners] corners in $build/reports/final_clocks.txt"
}
puts "final: every port register within $port_skew_bar ps of the mean at [join $corners {, }]"
