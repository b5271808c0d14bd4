# corr_channel detailed route and fill

source [file join [file dirname [info script]] .. common kit.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/6_groute.odb
kit_read_libs slow
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_rc

# Route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $build_dir/7_droute_drc.rpt -droute_end_iter 64 -verbose 1

# Fill
# Fill cells only: the kit's decap cells break its Metal1 spacing rule (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/7_droute.odb
