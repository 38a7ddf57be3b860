# Power of the whole block from bench activity

source flow/lib/platform.tcl
source flow/checks/common.tcl
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
set tiles [split [string trim $::env(CHECK_TILE_INSTANCES)]]
set macros [split [string trim $::env(CHECK_MACROS)]]

# Read one corner and both levels' netlists
read_corner $corner
read_liberty $nldm/fakeregfile_64x64.lib
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)
foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} {
        error "power: no tile instance $tile in $::env(CHECK_TOP)"
    }
    if {[get_cells -quiet $tile/*] eq ""} {
        error "power: tile instance $tile holds no cells"
    }
}

# Read the top's parasitics, then each tile copy's
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(CHECK_TILE_SPEF)
}
check_parasitics $report.parasitics

# Read the constraints, for the period, drivers and loads
set clocks [read_constraints $::env(CHECK_SDC)]
puts "power: $clocks clocks"
puts [format "power: core_clk period %.1f ps" [get_property [get_clocks core_clk] period]]

# Read the bench activity of the run's window
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation > $report.annotation
report_power -digits 4 > $report

# Count the pins whose activity the bench gave
set counts [dict create]
set annotation [open $report.annotation]
foreach line [split [read $annotation] \n] {
    if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
        dict set counts [lindex $line 0] [lindex $line 1]
    }
}
close $annotation
if {![dict exists $counts unannotated] || [dict size $counts] < 2} {
    error "power: no pin counts in $report.annotation"
}
set unannotated [dict get $counts unannotated]
set annotated [expr {[tcl::mathop::+ {*}[dict values $counts]] - $unannotated}]
puts [format "power: annotated_pct %.2f of %d pins" [expr {100.0 * $annotated / ($annotated + $unannotated)}] \
          [expr {$annotated + $unannotated}]]

# Sum the power of every leaf cell by level
# Standard cells are counted apart from the staging memories, whose power
# the ratios leave out.
set scene [sta::cmd_scene]
set sums [dict create top 0.0 macros 0.0]
foreach tile $tiles {
    dict set sums $tile 0.0
}
set cells 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    set watts [lindex [sta::instance_power $instance $scene] 3]
    set name [get_full_name $instance]
    if {[get_property $instance liberty_cell] in {"" NULL}} {
        continue
    }
    if {[get_property $instance ref_name] in $macros} {
        set key macros
    } else {
        set key [lindex [split $name /] 0]
        if {$key ni $tiles} {
            set key top
        }
        incr cells
    }
    dict set sums $key [expr {[dict get $sums $key] + $watts}]
}
$iterator finish

# Give the figures in mW
set standard 0.0
dict for {key watts} $sums {
    if {$key ne "macros"} {
        set standard [expr {$standard + $watts}]
    }
}
puts [format "power: standard_cells_mw %.4f cells %d" [expr {$standard * 1e3}] $cells]
puts [format "power: macros_mw %.4f" [expr {[dict get $sums macros] * 1e3}]]
dict for {key watts} $sums {
    if {$key ne "macros"} {
        puts [format "power: level %s %.4f" $key [expr {$watts * 1e3}]]
    }
}
puts "power: report $report"

# Sum the power of every leaf cell by level and class, leakage apart
# A cell is in the clock tree when it is a clock gate or drives a clock pin
# from its Y pin. Hold cells are the delay cells (HB*) and the cells that
# hold repair inserted (hold*), wherever they sit.
set classes [dict create]
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    set cell [get_property $instance liberty_cell]
    if {$cell in {"" NULL}} {
        continue
    }
    set master [get_property $instance ref_name]
    set name [get_full_name $instance]
    set leaf [lindex [split $name /] end]
    set level [lindex [split $name /] 0]
    if {$level ni $tiles} {
        set level top
    }
    if {$master in $macros} {
        set class sram
    } elseif {[string match ICG* $master]} {
        set class clock
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set class register
    } else {
        set output [sta::find_pin $name/Y]
        if {$output ni {"" NULL} && [sta::is_clock $output]} {
            set class clock
        } elseif {[string match HB* $master] || [string match hold* $leaf]} {
            set class hold
        } else {
            set class logic
        }
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage
    set key [list $level $class]
    if {![dict exists $classes $key]} {
        dict set classes $key {0 0.0 0.0 0.0}
    }
    lassign [dict get $classes $key] count internal_sum switching_sum leakage_sum
    dict set classes $key [list [incr count] [expr {$internal_sum + $internal}] \
                               [expr {$switching_sum + $switching}] [expr {$leakage_sum + $leakage}]]
}
$iterator finish
set table [open $report.classes w]
puts $table "level,class,cells,internal_mw,switching_mw,leakage_mw"
foreach key [lsort [dict keys $classes]] {
    lassign [dict get $classes $key] count internal switching leakage
    puts $table [format "%s,%s,%d,%.5f,%.5f,%.5f" {*}$key $count [expr {$internal * 1e3}] \
                     [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
close $table
puts "power: classes $report.classes"
