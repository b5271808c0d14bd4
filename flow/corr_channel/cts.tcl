# corr_channel clock tree and timing repair on it

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/4_place.odb
kit_read_corners {slow fast}
read_sdc $::env(SDC)
kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Tree
# The kit's Liberty limits every net to a fanout of 8, clock nets too, so a leaf takes 8 sinks at
# most. The skew bound keeps the doorway registers near the mean arrival that the port budgets
# count from.
set max_skew 0.15
clock_tree_synthesis -sink_clustering_size 8 {*}[tool_options tree $max_skew]

# Budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree

# Repair
repair_design
repair_timing -setup -setup_margin 0.05
kit_repair_hold [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
detailed_placement
check_placement -verbose

write_db $build_dir/5_cts.odb

# Report
estimate_parasitics -placement
report_stage_timing cts
report_clock_tree
lassign [plan_utilization] ratio cells free
puts [format "cts: utilization %.1f%% (%.0f um2 of cells over %.0f um2 free)" [expr {100 * $ratio}] $cells $free]
