# Clock insertion delay and skew of a routed level at one corner, from its DEF and SPEF

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common kit.tcl]

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
proc finish {} {
    global passed failed
    puts "clock_tree: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# Inputs: CHECK_DEF, CHECK_SPEF, CHECK_SDC, CHECK_CORNER (slow, typ or fast). Each register must
# lie within CHECK_SPREAD ns of the mean insertion delay, by default 2% of the clock period,
# which the sign-off asks of the registers at the ports.
set missing {}
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)] || ($name ne "CHECK_CORNER" && ![file isfile $::env($name)])} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    result 0 inputs "missing or unreadable: $missing"
    finish
}
set corner $::env(CHECK_CORNER)
if {[catch {
    kit_read_lefs
    read_def $::env(CHECK_DEF)
    kit_read_libs $corner
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
} message]} {
    result 0 read $message
    finish
}

set clocks [all_clocks]
result [expr {[llength $clocks] > 0}] clocks "[llength $clocks] clocks in $::env(CHECK_SDC)"

foreach clock $clocks {
    set name [get_name $clock]
    set period [get_property $clock period]
    set spread [expr {[info exists ::env(CHECK_SPREAD)] ? $::env(CHECK_SPREAD) : 0.02 * $period}]

    # Register clock pins, midway between early and late arrival; clock gates are no sinks, and
    # the RAMs' clock pins are reported apart.
    set registers {}
    set macros {}
    set untreed 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match *lgcp* $master]} {
            continue
        }
        set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        if {[string match RM_IHPSG13_* $master]} {
            lappend macros $latency
        } else {
            lappend registers [list $latency [get_full_name $pin]]
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set driver_master [get_property [get_cells -of_objects $driver] ref_name]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $driver_master]} {
                incr untreed
            }
        }
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            incr untreed
        }
    }
    if {[llength $registers] == 0} {
        result 0 "sinks/$name" "no register clock pins at $corner"
        continue
    }
    result [expr {$untreed == 0}] "tree/$name" "$untreed register clock pins not driven by a tree cell"

    set sorted [lsort -real -index 0 $registers]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $registers {lindex $item 0}]] / [llength $registers]}]
    set farthest [expr {max($mean - [lindex $earliest 0], [lindex $latest 0] - $mean)}]
    puts [format "insertion delay of %s at %s: %d registers, min %.3f mean %.3f max %.3f ns" \
        $name $corner [llength $registers] [lindex $earliest 0] $mean [lindex $latest 0]]
    puts [format "  earliest %s, latest %s" [lindex $earliest 1] [lindex $latest 1]]
    if {[llength $macros]} {
        puts [format "  %d RAM clock pins from %.3f to %.3f ns" [llength $macros] \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts [format "skew of %s at %s: %.3f ns between registers, %.3f ns from the mean at most" \
        $name $corner [expr {[lindex $latest 0] - [lindex $earliest 0]}] $farthest]
    result [expr {$farthest <= $spread}] "spread/$name" [format "%.3f ns from the mean at most, limit %.3f ns" $farthest $spread]
}

# The timer's own skew between registers joined by a path, with uncertainty and CRPR
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

finish
