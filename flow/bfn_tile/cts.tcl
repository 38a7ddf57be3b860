# Stage tile clock tree

set corners {SS FF}
source flow/bfn_tile/setup.tcl
load_stage stitch

set block [ord::get_db_block]

# Keep the root gate at the south-centre beside the clock pin, where
# placement put it, so that the tree starts there.
set root [$block findInst u_decode.u_root_gate.u_icg]
$root setPlacementStatus FIRM

# Build the tree below the root gate and through the local gates to the
# registers, with skew bounded so that the registers at the ports stay near
# the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[clock_tree_bound $clock_skew]
$root setPlacementStatus PLACED

# Remove the buffer that the tree puts between the clock pin and the root
# gate, which sits two rows from the pin, since it only adds insertion delay.
set clock_net [[$block findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $root && [[$inst getMaster] getName] in $clock_buffers} {
        puts "cts: [$inst getName] removed from the clock pin"
        remove_buffers [$inst getName]
    }
}
report_cts -out_file $build/reports/cts_tree.txt

# Clock the west boundary registers early, by one buffer stage of the tree.
# The gates and their registers then arrive about 13 ps earlier at FF and
# 22 ps at SS, which gives the west inputs' hold what the 20 ps minimum
# input delay leaves short.
proc is_west_gate {iterm} {
    set inst [$iterm getInst]
    expr {[string match ICG* [[$inst getMaster] getName]] && [string match u_west.* [$inst getName]]}
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean clock arrival at the west gates, in ps
proc west_gate_arrival {corner} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" u_west.*] -filter "name == CLK"] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$count ? $total / $count : 0.0}
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set west_before [lmap corner $corners { west_gate_arrival $corner }]

# Find the leaf nets that drive west gates.
set west_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_west_gate $iterm]} {
            lappend west_leaves $net
            break
        }
    }
}

# Give the west gates below each grandparent of their leaf buffers a branch
# of their own, two buffer stages deep from the grandparent's input net in
# place of its three: a new buffer there, and new leaf buffers of up to 16
# gates each below it. A leaf buffer left without loads goes, and so does a
# parent left so. Other gates stay on their leaves, and only the
# grandparent's input net takes one more load.
set branches {}
foreach net $west_leaves {
    set leaf [[driver_of $net] getInst]
    set parent [driver_of [[$leaf findITerm A] getNet]]
    if {$parent eq "NULL" || [[[$parent getInst] getMaster] getName] ni $clock_buffers} continue
    set grandparent [driver_of [[[$parent getInst] findITerm A] getNet]]
    if {$grandparent eq "NULL" || [[[$grandparent getInst] getMaster] getName] ni $clock_buffers} continue
    dict lappend branches [[$grandparent getInst] getName] $leaf
}
proc place_buffer {name master net points} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}
set added 0
set removed 0
dict for {name leaves} $branches {
    set above [[[$block findInst $name] findITerm A] getNet]
    set gates {}
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal] || ![is_west_gate $iterm]} continue
            $iterm disconnect
            lappend gates [list {*}[centre [$iterm getInst]] $iterm]
        }
    }
    set gates [lsort -integer -index 1 $gates]
    set trunk [place_buffer clkbuf_west_$added BUFx16f_ASAP7_75t_SL $above $gates]
    incr added
    set groups [expr {([llength $gates] + 15) / 16}]
    set size [expr {([llength $gates] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $gates]} {incr first $size} {
        set group [lrange $gates $first [expr {$first + $size - 1}]]
        set out [place_buffer clkbuf_west_$added BUFx12_ASAP7_75t_SL $trunk $group]
        incr added
        foreach gate $group { [lindex $gate 2] connect $out }
    }
    foreach leaf [lsort -unique $leaves] {
        set parent_net [[$leaf findITerm A] getNet]
        set net [[$leaf findITerm Y] getNet]
        if {[llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        incr removed
        if {[llength [$parent_net getITerms]] == 1} {
            set parent [[lindex [$parent_net getITerms] 0] getInst]
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $parent_net
            incr removed
        }
    }
}
puts "cts: $added west buffers added and $removed tree buffers removed"
estimate_parasitics -placement
foreach corner $corners before $west_before {
    puts [format "cts: west gates clocked %.1f ps earlier at %s (%.1f ps from %.1f)" \
        [expr {$before - [west_gate_arrival $corner]}] $corner [west_gate_arrival $corner] $before]
}

# Time the ports against the built tree, with wires estimated first, since
# the SDC reads its reference register's latency from the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc

# Repair with the scan enable free, so that the shift paths get their hold
# repair too. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold {*}$hold_repair_options -hold_margin $hold_margin -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# timing reports
source flow/bfn_tile/report.tcl
report_stage cts

save_stage cts
