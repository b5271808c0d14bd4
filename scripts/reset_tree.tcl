# Core reset of the routed top at the slow corner: its worst recovery path and insertion delay

# TOP_DIR holds the top's final.v, TOP_SPEF is its sign-off extraction at the slow corner and
# PARTITION_LIB the partition's slow timing view. Run with sta.
proc fail {message} {
    puts "FAIL reset_tree: $message"
    exit 1
}

set platform "$::env(FLOW_HOME)/platforms/ihp-sg13g2"
set sram "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {TOP_DIR TOP_SPEF PARTITION_LIB} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set ::env(SIGNOFF_ROLE) slow
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $root/views/tdc_4ch_slow.lib $::env(PARTITION_LIB)]
foreach path [concat $libraries $::env(TOP_DIR)/final.v $::env(TOP_SPEF)] {
    if {![file isfile $path]} {
        fail "missing $path"
    }
}
if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $::env(TOP_DIR)/final.v
    link_design coruh_corr
    read_spef $::env(TOP_SPEF)
    read_sdc $root/constraints/coruh_corr_drive.sdc
    read_sdc $root/constraints/coruh_corr_func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail $message
}

set source [get_pins -quiet {u_rst_sync.stage2*/Q}]
if {[llength $source] != 1} {
    fail "no single Q pin of u_rst_sync.stage2"
}

# Worst recovery path
# Each line of the path is a pin. A cell's input pin carries the wire's delay, its output pin the
# cell's own, so the two add up to the path from the synchronizer's Q to the reset pin.
with_output_to_variable text {report_checks -path_delay max -from [get_cells u_rst_sync.stage2*] \
    -path_group asynchronous -fields {input_pin} -digits 4}
if {[string match "*No paths found*" $text] || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    fail "no recovery path from u_rst_sync.stage2"
}
puts $text
set after_source 0
set cells {}
set wire 0.0
set delay 0.0
set endpoint ""
foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
        break
    }
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> step time pin cell]} {
        continue
    }
    if {[string match "u_rst_sync.stage2*/Q" $pin]} {
        set after_source 1
        set start $time
        continue
    }
    if {!$after_source} {
        continue
    }
    set endpoint $pin
    set instance [file dirname $pin]
    if {[get_property [get_pins $pin] direction] eq "output"} {
        set delay [expr {$delay + $step}]
        lappend cells [get_property [get_cells $instance] ref_name]
    } else {
        set wire [expr {$wire + $step}]
    }
}
if {$endpoint eq ""} {
    fail "the recovery path has no pin after u_rst_sync.stage2/Q"
}
set buffers [llength [lsearch -all -regexp $cells {^sg13g2_(buf|inv)_}]]
puts [format "reset: worst recovery slack %.3f ns at %s" $slack $endpoint]
puts [format "reset: %d cells after the synchronizer, %d of them buffers or inverters (%s)" \
    [llength $cells] $buffers [join [lsort -unique $cells] " "]]
puts [format "reset: %.3f ns in cells and %.3f ns in wires from Q to the pin" $delay $wire]

# Insertion delay
# The loads are the pins past the buffers, inverters and OR gates that the synchronizer's output
# reaches. Arrival is counted from Q, so the clock tree to the synchronizer is left out.
set start_arrival [get_property $source arrival_max_rise]
set todo [list [get_nets -of_objects $source]]
set seen {}
set loads {}
while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv|or2)_\d+$} $master]} {
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend todo [get_nets -of_objects $output]
            }
        } elseif {[get_property $pin lib_pin_name] ni {SCD SCE} && ![string match sg13g2_antenna* $master]} {
            lappend loads $pin
        }
    }
}
if {![llength $loads]} {
    fail "the synchronizer's output reaches no pin"
}
set arrivals {}
foreach pin $loads {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        fail "no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {$arrival - $start_arrival}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals end] latest latest_pin
lassign [lindex $arrivals 0] earliest earliest_pin
puts [format "reset: %d loads, insertion delay from Q %.3f ns at the latest (%s), %.3f ns at the earliest (%s)" \
    [llength $arrivals] $latest $latest_pin $earliest $earliest_pin]
foreach {label pattern} {partitions {u_channel*/rst_n} "clear pins" {*/RESET_B} "TDC capture" {u_tdc_capture.*}} {
    set group [lsearch -all -inline -glob -index 1 $arrivals $pattern]
    if {[llength $group]} {
        puts [format "reset: %s, %d loads, %.3f to %.3f ns" $label [llength $group] \
            [lindex $group 0 0] [lindex $group end 0]]
    }
}
