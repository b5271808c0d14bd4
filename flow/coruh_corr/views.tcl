# coruh_corr views for chip integration: timing view of one corner (CORNER), and the abstract

# Each corner's view is written in a session of its own, with the partitions' and the TDC's views
# of that corner alone. With several corners loaded, the fast view would get the slow
# clock-to-output delays and hide hold misses. The constraints have no driving cell, which would
# otherwise count into every arc.

source [file join [file dirname [info script]] .. common kit.tcl]

set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/final.odb
kit_read_libs $corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# The sign-off's own extraction at this corner, so that the view carries the corner's wire RC
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name coruh_corr_$corner $build_dir/coruh_corr_$corner.lib
puts "views: wrote coruh_corr_$corner.lib"

# Abstract
# The block uses every layer from Metal1 to TopMetal2, with power straps across the whole die, so
# each used layer is obstructed over the whole outline. The chip then reaches the block only at
# its pins on the edges. The abstract is the same at every corner and comes with the slow view.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/coruh_corr.lef
    puts "views: wrote coruh_corr.lef"
}
