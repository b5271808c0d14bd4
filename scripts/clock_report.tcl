# Clock tree and clock-gate enables of one routed level in one mode and corner

# REPORT_NETLIST is the level's final.v and REPORT_MODULE its module, REPORT_SPEF the sign-off's
# extraction at REPORT_CORNER (slow or fast), REPORT_SDC the constraint files of REPORT_MODE and
# REPORT_OUT the folder that gets the tables: sinks.tsv (clock arrival at every register and macro
# clock pin, and the clock gates above it), gates.tsv (setup and hold slack at every gate's
# enable), skew.rpt (the timer's worst skew) and session.tsv. Each table ends with a line "end"
# and its row count, so that a cut table is told from a short one. EXTRA_LEFS and EXTRA_LIBS name
# the views of macros beyond the kit's.

source [file join [file dirname [file normalize [info script]]] .. flow common kit.tcl]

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
    puts "clock_report: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# Inputs
set missing {}
foreach name {REPORT_NETLIST REPORT_MODULE REPORT_SPEF REPORT_SDC REPORT_MODE REPORT_CORNER REPORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    result 0 inputs "not set: $missing"
    finish
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set run "$::env(REPORT_MODULE) $mode $corner"
if {$corner ni {slow fast} || $mode ni {func shift}} {
    result 0 inputs "mode '$mode' or corner '$corner' unknown"
    finish
}
foreach path [concat $::env(REPORT_NETLIST) $::env(REPORT_SPEF) $::env(REPORT_SDC)] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    result 0 "files $run" "missing: $missing"
    finish
}
set out $::env(REPORT_OUT)
file mkdir $out
foreach name {sinks.tsv gates.tsv skew.rpt session.tsv} {
    file delete -force $out/$name
}

# Session as the sign-off times it: the wires before the SDC, whose port delays follow the clock
# arrivals, and again after it for the loads that it sets
if {[catch {
    kit_read_lefs
    kit_read_libs $corner
    read_verilog $::env(REPORT_NETLIST)
    link_design $::env(REPORT_MODULE)
    read_spef $::env(REPORT_SPEF)
    set ::clock_tree_built 1
    foreach sdc $::env(REPORT_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $::env(REPORT_SPEF)
} message]} {
    result 0 "read $run" $message
    finish
}

# Drivers with loads and without parasitics
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set unannotated 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match {Found *} $name] || [string match {*annotated*} $name]} {
        continue
    }
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $pin] == 0} {
        continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
result [expr {$unannotated == 0}] "parasitics $run" "$unannotated drivers with loads and without parasitics"

# Clock gates above a net, nearest first, up to the clock's port
# The tree is buffers and inverters between the gates. Anything else that drives a clock net ends
# the walk and is named in place of the port.
set gate_cells {}
foreach cell [get_cells -quiet *] {
    if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
        lappend gate_cells $cell
    }
}
proc upstream {net} {
    global walked
    set key [get_full_name $net]
    if {[info exists walked($key)]} {
        return $walked($key)
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        set found [list [expr {[llength $ports] ? "port:[get_full_name [lindex $ports 0]]" : "undriven:$key"}]]
    } else {
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp* $master]} {
            set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
            set found [concat [list [get_full_name $cell]] [upstream [get_nets -of_objects $input]]]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set found [upstream [get_nets -of_objects $input]]
        } else {
            set found [list "cell:[get_full_name $cell] ($master)"]
        }
    }
    set walked($key) $found
    return $found
}

# Clock arrival at every sink, early and late of the active edge
# Clock gates are no sinks. Macros (memories, the TDC and, at the top, the partitions) are kept
# apart from the registers.
set sinks [open $out/sinks.tsv w]
puts $sinks "clock\tpin\tkind\tmaster\tgates\tnearest_gate\troot\tearly_ns\tlate_ns"
set rows 0
set unclocked {}
set clocks [all_clocks]
foreach clock $clocks {
    set name [get_name $clock]
    set count 0
    set pins [concat [lmap pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {list $pin rise}] \
        [lmap pin [all_registers -fall_clock $clock -clock_pins -edge_triggered] {list $pin fall}]]
    foreach item $pins {
        lassign $item pin edge
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp* $master]} {
            continue
        }
        set kind [expr {[string match sg13g2_* $master] ? "register" : "macro"}]
        if {$edge eq "fall"} {
            set kind "$kind, falling edge"
        }
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set chain [upstream [get_nets -of_objects $pin]]
        set gates [lrange $chain 0 end-1]
        set nearest [expr {[llength $gates] ? [lindex $gates 0] : "-"}]
        puts $sinks [join [list $name [get_full_name $pin] $kind $master [llength $gates] $nearest [lindex $chain end] \
            [format %.4f $early] [format %.4f $late]] "\t"]
        incr rows
        incr count
    }
    result [expr {$count > 0}] "sinks $name $run" "$count clock pins"
}
puts $sinks "end\t$rows"
close $sinks
result [expr {[llength $unclocked] == 0}] "arrivals $run" "[llength $unclocked] clock pins without a clock arrival [lrange $unclocked 0 4]"

# Enable of every clock gate, setup and hold against the gate's own clock
set gates [open $out/gates.tsv w]
puts $gates "gate\tclock\tcheck\tslack_ns\tstartpoint"
set enables [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == GATE"]
proc start_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_cells -of_objects $pin]]
}
set rows 0
foreach {side check} {max setup min hold} {
    set timed {}
    if {[llength $enables]} {
        foreach end [find_timing_paths -to $enables -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            set gate [get_full_name [get_cells -of_objects $pin]]
            dict set timed $gate 1
            puts $gates [join [list $gate [get_name [get_property $end endpoint_clock]] $check \
                [format %.4f [get_property $end slack]] [start_name [get_property $end startpoint]]] "\t"]
            incr rows
        }
    }
    foreach cell $gate_cells {
        if {![dict exists $timed [get_full_name $cell]]} {
            puts $gates [join [list [get_full_name $cell] - $check none -] "\t"]
            incr rows
        }
    }
}
puts $gates "end\t$rows"
close $gates

# The timer's worst skew between registers that a path joins, with uncertainty and CRPR; macros'
# own insertion delay (the partitions' views at the top) once without and once with
set skew [open $out/skew.rpt w]
foreach check {setup hold} {
    foreach internal {0 1} {
        set command [list report_clock_skew -$check -digits 4]
        if {$internal} {
            lappend command -include_internal_latency
        }
        with_output_to_variable text $command
        puts $skew "== $check internal $internal\n$text"
    }
}
puts $skew "end"
close $skew

set session [open $out/session.tsv w]
puts $session "module\t$::env(REPORT_MODULE)\nmode\t$mode\ncorner\t$corner\nclocks\t[join [lmap clock $clocks {get_name $clock}] ,]"
puts $session "gates\t[llength $gate_cells]\nunannotated\t$unannotated\nend\t6"
close $session
result 1 "tables $run" "[llength $gate_cells] clock gates, tables in $out"
finish
