# coruh_corr ECO on the routed database: repairs what extracted timing still misses

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.2}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.1}]

read_db $build_dir/7_droute.odb
kit_read_corners {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_transition 0.6 [current_design]
set_propagated_clock [all_clocks]
kit_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]

# With FLOW_EXTRACTION=signoff the wires are extracted as the sign-off extracts them, with the
# kit's rules and each corner's capacitance scale; the platform's rules gave about a quarter of
# the kit's wire resistance. The SDC takes its port reference register from the clock arrivals,
# so it is read again once the wires are in, and the wires again after it for the loads it sets.
proc extract {spef} {
    global kit_platform
    if {[info exists ::env(FLOW_EXTRACTION)] && $::env(FLOW_EXTRACTION) eq "signoff"} {
        set folder [file dirname $spef]
        set prefix [file rootname [file tail $spef]]
        kit_extract $folder $prefix
        read_sdc $::env(SDC)
        set_max_transition 0.6 [current_design]
        set_propagated_clock [all_clocks]
        kit_read_extracted $folder $prefix
        return
    }
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Doorway budgets (DOORWAY_BUDGET_NS): a path out of a partition gets that much of the period from
# the partition pin on, counted from the mean clock arrival at the top's registers, as the
# port-budget check counts it. The whole path's slack can hide a top side that overruns its half,
# so each output pin gets a maximum delay that holds its top side to the budget. The budget of a
# path into a partition is left to the clock, since the top launches it at once.
proc doorway_budgets {budget} {
    set period [get_property [get_clocks clk] period]
    set total 0.0
    set registers 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        # Registers on no clock (spare flops) arrive at minus infinity
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr registers
    }
    set mean [expr {$total / $registers}]

    set limited 0
    foreach inst [get_cells -filter "ref_name == $::env(PARTITION)"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            if {[string match *scan_out* [get_full_name $pin]]} {
                continue
            }
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall]
                || abs($rise) > 1e6 || abs($fall) > 1e6} {
                continue
            }
            set edge [expr {max($rise, $fall)}]
            set delay [expr {$period + $edge - $mean - $budget}]
            if {$delay < $period} {
                set_max_delay -through $pin $delay
                incr limited
            }
        }
    }
    puts [format "eco: doorway budgets of %.3f ns from the mean register clock %.3f ns on %d partition outputs" \
        $budget $mean $limited]
}

# Misses on extracted wires: setup under ECO_SETUP_MARGIN (0.2 ns by default) and hold under
# ECO_HOLD_MARGIN (0.1 ns) at either corner, which the sign-off extraction needs in hand, and
# any slew, capacitance or fanout violation
proc misses {setup_margin hold_margin} {
    set found {}
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        if {$setup < $setup_margin} {
            lappend found "[$scene name] setup $setup"
        }
        if {$hold < $hold_margin} {
            lappend found "[$scene name] hold $hold"
        }
    }
    foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
            fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} {
            lappend found "$count $kind"
        }
    }
    return $found
}

extract $build_dir/8_eco_before.spef
if {[info exists ::env(DOORWAY_BUDGET_NS)]} {
    doorway_budgets $::env(DOORWAY_BUDGET_NS)
}
report_stage_timing "eco: before"
set found [misses $setup_margin $hold_margin]
puts "eco: misses before: [expr {[llength $found] ? [join $found {, }] : {none}}]"

if {[llength $found]} {
    # Cells as they stand, so that the nets of new, moved or resized cells are routed again
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 15
    repair_timing -setup -setup_margin $setup_margin
    kit_repair_hold $hold_margin
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -output_drc $build_dir/8_eco_drc.rpt -verbose 1

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    write_db $build_dir/8_eco.odb

    extract $build_dir/8_eco_after.spef
    report_stage_timing "eco: after"
    set found [misses $setup_margin $hold_margin]
    puts "eco: misses after: [expr {[llength $found] ? [join $found {, }] : {none}}]"
} else {
    # Nothing to mend: the routed database goes on unchanged, not written again after extraction.
    file copy -force $build_dir/7_droute.odb $build_dir/8_eco.odb
}
