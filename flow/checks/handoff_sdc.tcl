# Hand-off constraints of one level, mode and corner

source flow/lib/platform.tcl
source flow/checks/common.tcl
set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set result $::env(CHECK_RESULT)

# Read one corner, the macros' views and the routed level
read_corner $corner
foreach library [split [string trim $::env(CHECK_LIBERTY)]] {
    read_liberty $library
}
read_technology
foreach lef [split [string trim $::env(CHECK_LEFS)]] {
    read_lef $lef
}
read_def $layout
read_spef $spef
check_parasitics $result.parasitics

# Note the register that at_mean_arrival returns for each clock. The
# constraints source the procedure's file, which defines it anew, so the
# trace is laid again after every source.
array set chosen {}
set faults {}
proc note_choice {command code result operation} {
    set clock [lindex $command 1]
    if {$code != 0 || [llength $result] % 2} {
        lappend ::faults "at_mean_arrival $clock gave '$result'"
        return
    }
    set words [dict create {*}$result]
    if {![dict exists $words -reference_pin]} {
        lappend ::faults "at_mean_arrival $clock named no register, so its clock is ideal"
        return
    }
    set pin [get_full_name [dict get $words -reference_pin]]
    if {[info exists ::chosen($clock)] && $::chosen($clock) ne $pin} {
        lappend ::faults "at_mean_arrival $clock named $::chosen($clock) and then $pin"
    }
    set ::chosen($clock) $pin
}
proc watch_choice {args} {
    if {[info commands ::at_mean_arrival] ne "" && [trace info execution ::at_mean_arrival] eq ""} {
        trace add execution ::at_mean_arrival leave note_choice
    }
    if {[info commands ::reference_offsets] ne "" && [trace info execution ::reference_offsets] eq ""} {
        trace add execution ::reference_offsets leave note_offsets
    }
}

# Note the offsets of a named reference register from the mean, which the
# copy then states as numbers.
set offsets {}
proc note_offsets {command code result operation} {
    if {$code != 0} {
        lappend ::faults "[lrange $command 0 1] failed: $result"
        return
    }
    lappend ::offsets [lrange $command 1 end] $result
}
trace add execution source leave watch_choice

# Note the reference that each port delay is given as well, since the
# constraints may name their own register in place of the chosen one.
array set used {}
set mixed {}
proc note_delay {command operation} {
    set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
    set at [lsearch -exact $command -reference_pin]
    if {$at < 0} return
    set pin [get_full_name [lindex $command $at+1]]
    if {![info exists ::used($clock)]} {
        set ::used($clock) $pin
    } elseif {$::used($clock) ne $pin && "$clock $pin" ni $::mixed} {
        lappend ::mixed "$clock $pin"
        lappend ::faults "the port delays of $clock count from $::used($clock) and from $pin"
    }
}
trace add execution set_input_delay enter note_delay
trace add execution set_output_delay enter note_delay
set clocks [read_constraints $sdc]
trace remove execution set_input_delay enter note_delay
trace remove execution set_output_delay enter note_delay
trace remove execution source leave watch_choice
if {$clocks ne "propagated"} {
    error "handoff: the clocks of $layout are ideal, so there is no reference register"
}
if {[llength $faults]} {
    error "handoff: [join $faults {, }]"
}
if {![array size chosen]} {
    error "handoff: $sdc never called at_mean_arrival"
}
array set chosen [array get used]
foreach clock [lsort [array names chosen]] {
    puts "handoff-sdc: $clock reference $chosen($clock) at $corner"
}

# Write each reference out. The procedure propagates every clock before
# it measures, so the source line gives way to that command.
set file [open $sdc]
set text [string trimright [read $file] \n]
close $file
set lines {}
foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend lines "# Propagate the clocks, as they were when the registers below were chosen"
        lappend lines "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^\s*source\s+\S*reference_offsets\.tcl\s*$} $line]} continue
    if {[regexp {\[reference_offsets ([^\]]*)\]} $line -> arguments]} {
        if {[llength $offsets] != 2} {
            error "handoff: $sdc asks for reference offsets [expr {[llength $offsets] / 2}] times, not once"
        }
        set line [regsub {\[reference_offsets [^\]]*\]} $line "{[format {%.6f %.6f} {*}[lindex $offsets 1]]}"]
    }
    foreach clock [array names chosen] {
        set pin $chosen($clock)
        set call "\[at_mean_arrival $clock\]"
        set reference "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        set line [string map [list $call $reference] $line]
    }
    lappend lines $line
}

# Refuse anything that still needs a file of the sign-off installation
foreach line $lines {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {\ysource\y|at_mean_arrival|mean_clock_arrival|clock_arrival::|reference_offsets} $line]} {
        error "handoff: $sdc keeps '[string trim $line]' after the references are written out"
    }
}

# Each written reference must name exactly one pin
foreach clock [array names chosen] {
    if {[regexp {[{}\\]} $chosen($clock)]} {
        error "handoff: the name $chosen($clock) cannot stand in braces"
    }
    if {[llength [get_pins -quiet $chosen($clock)]] != 1} {
        error "handoff: get_pins {$chosen($clock)} does not find exactly one pin"
    }
}

# Write the copy under its header
proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}
set out [open $result w]
puts $out "# Generated by flow/checks/handoff_sdc.tcl, do not edit"
puts $out "# Constraints [file tail $sdc] sha256 [sha256 $sdc]"
puts $out "# Layout [file tail $layout] sha256 [sha256 $layout]"
puts $out "# Parasitics [file tail $spef] sha256 [sha256 $spef]"
puts $out "# Reference registers measured at $corner"
puts $out ""
puts $out [join $lines \n]
close $out
puts "handoff-sdc: wrote $result"
