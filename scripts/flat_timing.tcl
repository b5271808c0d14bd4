# Flat timing of the assembled chip: the top and its four partitions from their routed netlists,
# each with its own extracted parasitics

# TOP_DIR and PARTITION_DIR hold each level's final.v and final.spef. CHECK_MODE picks the sign-off
# constraints (func or shift) and CHECK_CORNER the libraries (slow or fast). At the slow corner the
# constraints also scale the TDC's arcs down to the data sheet's 0.5 ns for hold, so the capture
# path is checked against both bounds.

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
    puts "flat_timing: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

set corners {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {![dict exists $corners $corner] || [lsearch {func shift} $mode] < 0} {
    result 0 arguments "CHECK_MODE '$mode' or CHECK_CORNER '$corner' unknown"
    finish
}
set run "$mode $corner"

# Views and layouts
lassign [dict get $corners $corner] cells suffix
set platform "$::env(FLOW_HOME)/platforms/ihp-sg13g2"
set sram "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
set root [file normalize [file join [file dirname [info script]] ..]]
set libraries [list $platform/lib/$cells.lib \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$suffix.lib \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$suffix.lib \
    $root/views/tdc_4ch_$corner.lib]
set constraints [list $root/constraints/coruh_corr_drive.sdc $root/constraints/coruh_corr_$mode.sdc]
set top $::env(TOP_DIR)
set partition $::env(PARTITION_DIR)
set missing {}
foreach path [concat $libraries $constraints $partition/final.v $top/final.v $top/final.spef $partition/final.spef] {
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
    read_verilog $partition/final.v
    read_verilog $top/final.v
    link_design coruh_corr
} message]} {
    result 0 link $message
    finish
}

# Each partition must be linked to its netlist, not taken as a cell of a timing view.
set partitions [get_cells -filter "ref_name == corr_channel" *]
set flat [llength [lsearch -all [lmap cell $partitions {get_property $cell is_hierarchical}] 1]]
result [expr {[llength $partitions] == 4 && $flat == 4}] partitions "$flat of [llength $partitions] partitions linked to their netlist"

# Constraints and parasitics
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
if {[catch {
    set ::clock_tree_built 1
    foreach sdc $constraints {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $top/final.spef
    foreach cell $partitions {
        read_spef -path [get_full_name $cell] $partition/final.spef
    }
} message]} {
    result 0 "read $run" $message
    finish
}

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
