# coruh_corr global routing, timing repair on the routes, antennas

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] tdc.tcl]
source [file join [file dirname [info script]] reset.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/5_cts.odb
kit_read_corners {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_transition 0.6 [current_design]
set_propagated_clock [all_clocks]
kit_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

set block [ord::get_db_block]
# A speed grade's partition module carries its size, such as corr_channel_p8.
set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]
set db [ord::get_db]

# Antenna diodes at the partitions
# The partition abstract carries no antenna areas, so a top net into or out of a partition can
# break the antenna rule in the GDS while the router's check passes. Each partition input, and
# each top gate that a partition output drives, gets a diode beside it.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net point} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode "partition_antenna_$diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    incr diodes
}
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne $partition_master} {
        continue
    }
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            add_diode $net [pin_point $iterm]
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    add_diode $net [pin_point $sink]
                }
            }
        }
    }
}
puts "groute: $diodes antenna diodes at the partitions"
set_dont_touch [get_cells partition_antenna_*]
global_connect
detailed_placement

# Layer adjustments
# Metal2 keeps room for the pins and their access, which speeds up detailed routing. It gives up
# half its tracks, not 60%, since the overflow left at the code RAMs' west corners is vertical.
# Metal3 is derated less, since the code server's shifter in the strip between the code RAMs
# needs most of the horizontal tracks there.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# Repair on the routes
# Setup keeps 0.3 ns in hand, which the sign-off extraction's 12% more capacitance takes back on
# long wires. Hold keeps 0.08 ns, and 0.1 ns at the code RAMs, as in the tree stage.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 0.3
kit_repair_hold [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.08}]
detailed_placement
global_route -end_incremental

# The incremental update reroutes only the nets that the repairs touched, and left a few tracks of
# overflow beside the code RAMs. A full route of the repaired netlist removes it.
global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_groute_congestion_repaired.rpt -verbose

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

write_db $build_dir/6_groute.odb

# Report
estimate_parasitics -global_routing
report_stage_timing groute
report_reset_tree groute
report_tdc_skew groute
lassign [plan_utilization] ratio cells free
puts [format "groute: utilization %.1f%% (%.0f um2 of cells over %.0f um2 free)" [expr {100 * $ratio}] $cells $free]
