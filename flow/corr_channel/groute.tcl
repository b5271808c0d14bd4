# corr_channel global route, timing repair on the routes, antennas

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/5_cts.odb
kit_read_corners {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]

# Diodes at the doorway
# The abstract that the top reads has no antenna figures, so the top's long wires into the
# doorway would go unchecked there. Each input gets a diode beside its pin inside the partition.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set inst [odb::dbInst_create $block $diode "doorway_diode_$name"]
    [$inst findITerm A] connect [$bterm getNet]
    set pin [$bterm getBBox]
    $inst setLocation [$pin xMin] [$pin yMax]
    $inst setPlacementStatus PLACED
    lappend diodes [$inst getName]
}
global_connect
detailed_placement
set_dont_touch [get_cells $diodes]
puts "groute: [llength $diodes] diodes at the inputs"

# Route
# Metal2 and Metal3 keep a large share of their tracks free for the detailed router, which
# otherwise crowds Metal2 and takes twice as long.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing "groute: before repair"

# Repair on the routes
repair_design
repair_timing -setup -setup_margin 0.03
kit_repair_hold [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_groute_congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build_dir/6_groute_antennas.rpt
check_placement -verbose

write_db $build_dir/6_groute.odb

# Report
estimate_parasitics -global_routing
report_stage_timing groute
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
lassign [plan_utilization] ratio cells free
puts [format "groute: utilization %.1f%% (%.0f um2 of cells over %.0f um2 free)" [expr {100 * $ratio}] $cells $free]
