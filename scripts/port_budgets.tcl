# Partition port budgets in the assembled chip: each side of a path between the top and a
# partition gets half the period, counted from the mean clock arrival at the doorway registers

# Run in func mode. For the worst setup path through each partition port, B is the arrival at the
# first cell input past the partition edge, M the mean clock arrival at the launch and capture
# registers of all those paths. The launch side must reach the edge by M + BUDGET_NS, and the
# capture side must still meet its required time with data arriving at the edge then. The two
# margins add up to the path's slack. BUDGET_NS (default half the period) can be set lower to see
# the check fail.

set ::check_name port_budgets
source [file join [file dirname [info script]] flat_setup.tcl]

set period [get_property [get_clocks clk] period]
set budget [expr {[info exists ::env(BUDGET_NS)] ? $::env(BUDGET_NS) : $period / 2.0}]

# One worst path per port
proc path_figures {pin instance inward} {
    with_output_to_variable text [list report_checks -path_delay max -through $pin -fields {input_pin} \
        -format full_clock_expanded -digits 3]
    if {[string match "*No paths found*" $text]} {
        return {}
    }
    set lines [split $text "\n"]
    set section launch
    set launch_clock ""
    set capture_clock ""
    set edge ""
    set inside_seen 0
    # The clock arrives at the launch and capture registers' own clock pins. A clock gate on the
    # way shows its clock pin first, so the pins are picked by the registers' names.
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]} {
        error "no startpoint or endpoint on the path through [get_full_name $pin]"
    }
    foreach line $lines {
        # The slack summary at the end repeats both times, the arrival negated, so each is taken once.
        if {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> value]} {
            if {$section eq "launch"} {
                set arrival $value
                set section capture
            }
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+data required time} $line -> value]} {
            if {![info exists required]} {
                set required $value
            }
            continue
        }
        if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time name]} {
            continue
        }
        if {$section eq "launch"} {
            if {$launch_clock eq "" && [string first "$start/" $name] == 0} {
                set launch_clock $time
                continue
            }
            if {$launch_clock eq "" || $edge ne ""} {
                continue
            }
            set inside [string match "$instance/*" $name]
            if {$inward && $inside} {
                set edge $time
            } elseif {!$inward} {
                if {$inside} {
                    set inside_seen 1
                } elseif {$inside_seen} {
                    set edge $time
                }
            }
        } elseif {$capture_clock eq "" && [string first "$end/" $name] == 0} {
            set capture_clock $time
        }
    }
    if {$launch_clock eq "" || $capture_clock eq "" || $edge eq "" || ![info exists arrival] || ![info exists required]} {
        error "unparsed path through [get_full_name $pin]"
    }
    return [list $launch_clock $edge $arrival $capture_clock $required]
}

set rows {}
set untimed {}
foreach cell $partitions {
    set instance [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        # Scan ports are timed in shift, against budgets of their own
        if {$port eq "clk" || [string match scan_* $port]} {
            continue
        }
        set inward [expr {[get_property $pin direction] eq "input"}]
        if {[catch {path_figures $pin $instance $inward} figures]} {
            result 0 "budget [get_full_name $pin]" $figures
            continue
        }
        if {[llength $figures] == 0} {
            lappend untimed [get_full_name $pin]
            continue
        }
        lappend rows [concat [list [get_full_name $pin] $inward] $figures]
    }
}
if {[llength $rows] == 0} {
    result 0 "budgets $run" "no path through any partition port"
    finish
}

# Mean clock arrival at the doorway registers
set sum 0.0
foreach row $rows {
    lassign $row name inward launch_clock edge arrival capture_clock required
    set sum [expr {$sum + $launch_clock + $capture_clock - $period}]
}
set mean [expr {$sum / (2 * [llength $rows])}]
puts [format "port_budgets: %d ports timed, mean clock arrival at their registers %.3f ns, budget %.3f ns a side" \
    [llength $rows] $mean $budget]
if {[llength $untimed]} {
    puts "port_budgets: [llength $untimed] ports with no timed path (constants or unused in func): [lrange $untimed 0 9]"
}

# Worst path slack each way
set worst {1 {} 0 {}}
foreach row $rows {
    lassign $row name inward launch_clock edge arrival capture_clock required
    set slack [expr {$required - $arrival}]
    if {[dict get $worst $inward] eq "" || $slack < [lindex [dict get $worst $inward] 0]} {
        dict set worst $inward [list $slack $name]
    }
}
if {[dict get $worst 1] eq "" || [dict get $worst 0] eq ""} {
    result 0 "slack $run" "no timed path into or out of the partitions"
} else {
    puts [format "port_budgets: worst slack into the partition %+.3f ns at %s, out of it %+.3f ns at %s" \
        {*}[dict get $worst 1] {*}[dict get $worst 0]]
}

# Margins of each side, worst first. On a path into a partition the top launches; on a path out
# of it the top captures.
set sides {top {} partition {}}
foreach row $rows {
    lassign $row name inward launch_clock edge arrival capture_clock required
    set launch_margin [expr {$mean + $budget - $edge}]
    set capture_margin [expr {$required - $arrival - $launch_margin}]
    if {$inward} {
        dict lappend sides top [list $name $launch_margin "into the partition"]
        dict lappend sides partition [list $name $capture_margin "into the partition"]
    } else {
        dict lappend sides partition [list $name $launch_margin "out of the partition"]
        dict lappend sides top [list $name $capture_margin "out of the partition"]
    }
}
foreach side {top partition} {
    set sorted [lsort -real -index 1 [dict get $sides $side]]
    foreach entry [lrange $sorted 0 2] {
        lassign $entry name margin direction
        puts [format "  %-9s side: %+.3f ns at %s (%s)" $side $margin $name $direction]
    }
    lassign [lindex $sorted 0] name margin direction
    result [expr {$margin >= 0}] "${side}_side $run" [format "worst margin %+.3f ns at %s (%s)" $margin $name $direction]
}
finish
