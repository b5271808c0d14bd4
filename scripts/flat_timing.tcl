# Flat timing of the assembled chip: the top and its four partitions from their routed netlists,
# each with its own extracted parasitics

source [file join [file dirname [info script]] flat_setup.tcl]

# Every driver with a load has its parasitics. Pins that drive nothing, such as the unused read
# data of the accumulator RAMs' write ports, have no wire to extract.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set without {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {![string match */* $name] || [string match {Found *} $name]} {
        continue
    }
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $pin] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend without $name
    }
}
result [expr {[llength $without] == 0}] "parasitics $run" "[llength $without] drivers with loads and without parasitics [lrange $without 0 4]"

# Slack
proc figure {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        error "no figure in the output of '$command'"
    }
    return $value
}
if {[catch {
    set setup [figure {report_worst_slack -max -digits 3} {worst slack max ([-0-9.]+)}]
    set hold [figure {report_worst_slack -min -digits 3} {worst slack min ([-0-9.]+)}]
    set setup_tns [figure {report_tns -max -digits 3} {tns max ([-0-9.]+)}]
    set hold_tns [figure {report_tns -min -digits 3} {tns min ([-0-9.]+)}]
} message]} {
    result 0 "slack $run" $message
    finish
}
result [expr {$setup >= 0}] "setup $run" "WNS $setup ns, TNS $setup_tns ns"
result [expr {$hold >= 0}] "hold $run" "WNS $hold ns, TNS $hold_tns ns"

# TDC capture, from the TDC clock pin through the arcs of its view into the capture flops
set tdc [get_cells -filter "ref_name == tdc_4ch" *]
set outputs [get_pins -of_objects $tdc -filter "direction == output"]
if {[llength $tdc] != 1 || [llength $outputs] == 0} {
    result 0 "tdc $run" "expected one tdc_4ch with outputs"
    finish
}
foreach {side kind} {max setup min hold} {
    with_output_to_variable text [list report_checks -path_delay $side -through $outputs -format full_clock_expanded -digits 3]
    puts $text
    if {[regexp {([-0-9.]+)\s+slack} $text -> slack] && [regexp {Startpoint: (\S+)} $text -> start]} {
        result [expr {$slack >= 0}] "tdc_capture_$kind $run" "slack $slack ns from $start"
    } else {
        result 0 "tdc_capture_$kind $run" "no path through the TDC outputs"
    }
}

# Worst paths for the record
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

finish
