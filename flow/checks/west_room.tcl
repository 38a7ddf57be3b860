# Tile clock plan figures

# Load the routed tile at the three corners, with wires extracted.
set corners {SS TT FF}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set ::clock_tree_built 1
source flow/bfn_tile/setup.tcl
load_stage $stage
source flow/bfn_tile/report.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $build/reports/west_room_$stage.txt w]
proc say {text} {
    puts $::out $text
    puts "west room: $text"
}
say "stage $stage, constraints $sdc"

# Early and late clock arrival of a pin, in ps
proc window {pin corner} {
    set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $pin]]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

# Clock drivers above an instance's clock pin, nearest first
proc clock_chain {inst} {
    set chain {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq {}} break
        set parent [$driver getInst]
        lappend chain "[string map {\\ {}} [$parent getName]]/[[$driver getMTerm] getName]"
        set master [[$parent getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$parent findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set iterm [$parent findITerm A]
        } else {
            break
        }
    }
    return $chain
}
proc is_west {name} { string match u_west.* $name }

# Clock chains of every register and their pessimism credit at FF
set chains {}
set credit {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set chain [clock_chain $inst]
    dict set chains [string map {\\ {}} [$inst getName]] $chain
    foreach node $chain {
        if {![dict exists $credit $node]} {
            lassign [window $node FF] early late
            dict set credit $node [expr {$early eq "" ? 0.0 : $late - $early}]
        }
    }
}
say "[dict size $chains] registers traced, [dict size $credit] clock nodes"

# The earlier branch takes the west leaf buffers up one level, so a west
# register keeps the chain above its leaf buffer's parent as common path.
proc common {first second} {
    set first [lreverse $first]
    set second [lreverse $second]
    set last {}
    foreach a $first b $second {
        if {$a ne $b} break
        set last $a
    }
    return $last
}
proc moved {chain} {
    # flop <- gate <- leaf buffer <- parent; drop the parent
    lreplace $chain 2 2
}

# Hold room of every path that a west register launches, at FF. A path
# into another group loses 0.95 S of its launch and the pessimism credit of
# the common clock path that the earlier branch takes away; one between
# west registers loses only that credit. Scan hops (SI) are listed apart,
# since the stitching decides how many of them leave the west groups.
proc launch_room {mode} {
    global chains credit
    set west_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_west.*] -filter "name == CLK"]
    set ends [find_timing_paths -path_delay min -from $west_pins -scenes FF \
        -group_path_count 100000 -endpoint_path_count 1]
    set rows {}
    foreach end $ends {
        set slack [get_property $end slack]
        set start [get_full_name [get_property $end startpoint]]
        set endpoint [get_full_name [get_property $end endpoint]]
        set launch [file dirname $start]
        set capture [file dirname $endpoint]
        set lost 0.0
        if {[dict exists $chains $capture] && [dict exists $chains $launch]} {
            set kind [expr {[is_west $capture] ? "west" : "other"}]
            append kind [expr {[file tail $endpoint] eq "SI" ? " scan hop" : " data"}]
            set capture_chain [dict get $chains $capture]
            set before [common [dict get $chains $launch] $capture_chain]
            if {[is_west $capture]} { set capture_chain [moved $capture_chain] }
            set after [common [moved [dict get $chains $launch]] $capture_chain]
            set lost [expr {[dict get $credit $before] - [dict get $credit $after]}]
        } else {
            set kind "port"
        }
        set share [expr {[string match west* $kind] ? 0.0 : 0.95}]
        set bound [expr {$share > 0 ? ($slack - $::hold_margin - $lost) / $share : inf}]
        lappend rows [list $slack $lost $bound $kind $start $endpoint]
    }
    set rows [lsort -real -index 0 $rows]
    foreach kind {"west data" "west scan hop" "other data" "other scan hop" "port"} {
        set picked [lsearch -all -inline -exact -index 3 $rows $kind]
        if {![llength $picked]} continue
        set lost_worst [tcl::mathfunc::max {*}[lmap row $picked { lindex $row 1 }]]
        set tightest [lindex [lsort -real -index 2 $picked] 0]
        say [format "%s launch into %s: %d endpoints, worst hold %.1f ps, most lost credit %.1f ps, S at most %.1f ps (%s)" \
            $mode $kind [llength $picked] [lindex $picked 0 0] $lost_worst [lindex $tightest 2] [lindex $tightest 5]]
        if {![string match west* $kind]} {
            set counts {}
            foreach s {5 10 15 20 25 30} {
                set below 0
                foreach row $picked {
                    lassign $row slack lost
                    if {$slack - 0.95 * $s - $lost < $::hold_margin} { incr below }
                }
                lappend counts "S=$s:$below"
            }
            say "$mode launch into $kind: endpoints short of the hold margin [join $counts {, }]"
        }
        foreach row [lrange $picked 0 4] {
            say [format "%s   %7.1f lost %4.1f bound %6.1f  %s -> %s" $mode {*}[lrange $row 0 2] {*}[lrange $row 4 5]]
        }
    }
}
set_case_analysis 0 [get_ports scan_en]
launch_room func
read_sdc constraints/bfn_tile_shift.sdc
launch_room shift
read_sdc $sdc

# Setup of the paths that west registers capture, at SS
set west_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_west.*] -filter "name == D || name == SI"]
foreach {label from} [list ports [all_inputs -no_clocks] registers [all_registers -clock_pins]] {
    set worst [find_timing_paths -path_delay max -from $from -to $west_data -scenes SS -group_path_count 1]
    if {[llength $worst]} {
        say [format "setup into west registers from %s at SS: %.1f ps (%s)" $label \
            [get_property [lindex $worst 0] slack] \
            [get_full_name [get_property [lindex $worst 0] startpoint]]]
    }
}

# Port registers' offset from the mean at each corner
set inputs [lmap port [all_inputs -no_clocks] { if {[get_name $port] eq "scan_en"} continue; set port }]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                    [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
        dict set port_registers "[get_full_name $cell]/CLK" 1
    }
}
set file [open $sdc]
if {[regexp {set reference \[get_pins \{([^\}]+)\}\]} [read $file] -> name]} {
    set reference [get_full_name [get_pins $name]]
}
close $file
dict for {corner pins} [::clock_arrival::sinks core_clk] {
    set arrivals [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set groups {}
    dict for {pin arrival} $pins {
        set name [get_full_name $pin]
        if {![dict exists $port_registers $name]} continue
        dict lappend groups [regsub -all {\[\d+\]} [lindex [split $name .] 0] {[*]}] [expr {$arrival - $mean}]
    }
    dict for {group offsets} $groups {
        if {[llength $offsets] < 16} continue
        say [format "%s port registers of %s: %d, from the mean %+.1f on average, %+.1f to %+.1f ps" $corner \
            $group [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    foreach part {west other} {
        set low inf
        set high -inf
        dict for {pin arrival} $pins {
            set name [get_full_name $pin]
            if {![dict exists $port_registers $name]} continue
            if {([is_west $name] ? "west" : "other") ne $part} continue
            set low [expr {min($low, $arrival - $mean)}]
            set high [expr {max($high, $arrival - $mean)}]
        }
        say [format "%s port registers (%s) from the mean %.1f ps: %+.1f to %+.1f ps" $corner $part $mean $low $high]
    }
    if {[info exists reference]} {
        dict for {pin arrival} $pins {
            if {[get_full_name $pin] eq $reference} {
                say [format "%s reference %s at %+.1f ps from the mean" $corner $reference [expr {$arrival - $mean}]]
            }
        }
    }
}

# Ten worst outputs against their budgets, over the corners
foreach side {max min} {
    set rows {}
    foreach port [all_outputs] {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        lappend rows [list $slack [get_full_name $port]]
    }
    set rows [lsort -real -index 0 $rows]
    set misses 0
    foreach row $rows { if {[lindex $row 0] < 0} { incr misses } }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    say "output $check: $misses of [llength $rows] below zero"
    foreach row [lrange $rows 0 9] {
        say [format "output %s %-24s %7.1f" $check [lindex $row 1] [lindex $row 0]]
    }
}
close $out
