# coruh_corr detailed routing and fill cells

source [file join [file dirname [info script]] .. common kit.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/6_groute.odb
kit_read_corners {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_rc

# Signals on Metal2 to TopMetal1, TopMetal2 is left to the power grid.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $build_dir/7_droute_drc.rpt -verbose 1

# Fill
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b) next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/7_droute.odb
write_def $build_dir/7_droute.def

# Report
check_antennas -report_file $build_dir/7_droute_antennas.rpt
