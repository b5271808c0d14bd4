# coruh_corr placement, scan stitching and repair

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]

set build_dir $::env(BUILD_DIR)
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.62}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/3_pdn.odb
kit_read_libs slow
read_sdc $::env(SDC)
kit_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# First placement
global_placement -timing_driven -density $density

# Scan chains
# Top chain k is a top segment followed by chains 2(k mod 2) and 2(k mod 2) + 1 of partition k/2.
# Flops in the west half of the spine feed the chains of the west partitions (0 and 2), those in
# the east half the chains of the east partitions (1 and 3). The register-clock flops open chain 0,
# behind a lockup latch into the core clock.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_channel"} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

set core_flops {}
set register_flops {}
foreach flop [scan_flops] {
    switch [scan_clock_root $flop] {
        clk { lappend core_flops $flop }
        reg_clk { lappend register_flops $flop }
        default { error "scan flop [$flop getName] has no clock from a port" }
    }
}
lassign [scan_strips $core_flops 2] west_flops east_flops
set segments [dict create]
foreach half [list $west_flops $east_flops] chains {{0 1 4 5} {2 3 6 7}} {
    foreach strip [scan_strips $half 4] k $chains {
        dict set segments $k [scan_order_u $strip]
    }
}
set ordered [scan_keep_synchronizers [list [scan_order_u $register_flops] {*}[dict values $segments]] {*sync*}]
set register_chain [lindex $ordered 0]
set keys [dict keys $segments]
foreach k $keys chain [lrange $ordered 1 end] {
    dict set segments $k $chain
}

for {set k 0} {$k < 8} {incr k} {
    set elements {}
    if {$k == 0 && [llength $register_chain]} {
        set elements [lmap flop $register_chain {list flop $flop}]
        lappend elements [list latch [scan_lockup scan_lockup_reg_clk reg_clk [lindex $register_chain end]]]
    }
    lappend elements {*}[lmap flop [dict get $segments $k] {list flop $flop}]
    set partition [lindex $partitions [expr {$k / 2}]]
    foreach chain [list [expr {2 * ($k % 2)}] [expr {2 * ($k % 2) + 1}]] {
        lappend elements [list pass [$partition findITerm "scan_in\[$chain\]"] [$partition findITerm "scan_out\[$chain\]"]]
    }
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
    scan_connect $head $elements [$block findBTerm "scan_out\[$k\]"]
    puts "place: chain $k has [llength $elements] elements through [$partition getName]"
}

# Second placement with the chains
global_placement -incremental -density $density

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/placed.v

# Report
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
lassign [plan_utilization] ratio cells free
puts [format "place: utilization %.1f%% (%.0f um2 of cells over %.0f um2 free)" [expr {100 * $ratio}] $cells $free]

# Congestion estimate
if {![info exists ::env(PLACE_ROUTE_ESTIMATE)] || $::env(PLACE_ROUTE_ESTIMATE)} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
    global_route -verbose -allow_congestion -congestion_report_file $build_dir/4_place_congestion.rpt
}
