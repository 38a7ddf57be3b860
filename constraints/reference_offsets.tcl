# Offset of a reference register from the mean clock arrival

# Return {late early}, the register's clock latency less the mean latency
# of all registers, in the session's time unit. With several corners in the
# session, late is the slow corner's offset and early the fast one's; with
# one corner both are that corner's. Both are 0 before the tree is built.
proc reference_offsets {clock pin} {
    set corners {}
    catch { set corners [lmap scene [sta::scenes] { $scene name }] }
    if {[llength $corners] < 2} {
        set offset [expr {[reference_latency $clock $pin {}] - [mean_clock_arrival $clock]}]
        return [list $offset $offset]
    }
    set slow [expr {"SS" in $corners ? "SS" : [lindex $corners 0]}]
    set fast [expr {"FF" in $corners ? "FF" : [lindex $corners end]}]
    lmap corner [list $slow $fast] {
        expr {[reference_latency $clock $pin $corner] - [mean_clock_arrival $clock $corner]}
    }
}

# Latency of the pin's rising clock, midway between early and late
proc reference_latency {clock pin corner} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable text [list report_arrival {*}$scene -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "reference_offsets: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
