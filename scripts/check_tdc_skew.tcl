# TDC clock pin against the tdc_capture flops on the routed top, with extracted parasitics

# CHECK_DIR holds the top's final.v, CHECK_SPEF the sign-off's extraction of the top at the corner,
# PARTITION_DIR the timing views of the partition whose module PARTITION names (corr_channel by
# default), and CHECK_CORNER names the corner (slow or fast). The skew is held to its limit of
# 0.5 ns. The plan's target of 0.15 ns is reported beside it.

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
    puts "check_tdc_skew: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

set limit 0.5
set target 0.15
set corners {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}

# Views and layout
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {![dict exists $corners $corner]} {
    result 0 arguments "CHECK_CORNER '$corner' is neither slow nor fast"
    finish
}
lassign [dict get $corners $corner] cells suffix
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]
set platform "$::env(FLOW_HOME)/platforms/ihp-sg13g2"
set sram "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
set root [file normalize [file join [file dirname [info script]] ..]]
set libraries [list $platform/lib/$cells.lib \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$suffix.lib \
    $root/views/tdc_4ch_$corner.lib \
    $::env(PARTITION_DIR)/${partition}_$corner.lib]
set netlist $::env(CHECK_DIR)/final.v
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set missing {}
foreach path [concat $libraries $netlist $parasitics] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    result 0 files "missing: $missing"
    finish
}
if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $netlist
    link_design coruh_corr
    set ::clock_tree_built 1
    read_sdc $root/constraints/coruh_corr_drive.sdc
    read_sdc $root/constraints/coruh_corr_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $parasitics
} message]} {
    result 0 read $message
    finish
}

# Early and late arrival of the rising clock edge at a pin, in ns
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [list $early $late]
        }
    }
    error "no rising clock arrival at [get_full_name $pin]"
}

# Capture flops
# The flops that take the TDC outputs, through buffers only, name the capture instance, and every
# flop of that instance is a capture flop.
set tdc [get_cells -filter "ref_name == tdc_4ch" *]
if {[llength $tdc] != 1} {
    result 0 tdc "expected one tdc_4ch, found [llength $tdc]"
    finish
}
set tdc_name [get_full_name $tdc]
set prefixes {}
set frontier [get_pins -of_objects $tdc -filter "direction == output"]
while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } elseif {[string match sg13g2_sdfrbp* $master] && [regexp {^(.*)\.[^.]+$} [get_full_name $cell] -> prefix]} {
                    dict set prefixes $prefix 1
                }
            }
        }
    }
    set frontier $next
}
if {[dict size $prefixes] != 1} {
    result 0 capture_flops "the TDC outputs reach flops of [dict size $prefixes] instances: [dict keys $prefixes]"
    finish
}
set prefix [lindex [dict keys $prefixes] 0]
set flops [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" "$prefix.*"]
result [expr {[llength $flops] > 0}] capture_flops "[llength $flops] flops of $prefix"

# Skew, early against early and late against late
if {[catch {
    lassign [arrival [get_pins $tdc_name/clk]] tdc_early tdc_late
    set worst 0.0
    set worst_flop ""
    foreach flop $flops {
        lassign [arrival [get_pins [get_full_name $flop]/CLK]] early late
        set gap [expr {max(abs($early - $tdc_early), abs($late - $tdc_late))}]
        if {$gap >= $worst} {
            set worst $gap
            set worst_flop [get_full_name $flop]
        }
    }
} message]} {
    result 0 arrivals $message
    finish
}
set aim [expr {$worst <= $target ? "target $target ns met" : "target $target ns missed"}]
result [expr {$worst <= $limit}] "tdc_skew $corner" [format "TDC clock pin at %.3f ns (late), capture flops within %.3f ns, worst %s; limit %.2f ns, %s" \
    $tdc_late $worst $worst_flop $limit $aim]

finish
