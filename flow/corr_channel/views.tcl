# corr_channel views for the top: timing view of one corner (CORNER), and the abstract

# Each corner's view is written in a session of its own. With several corners loaded, the fast
# view would get the slow clock-to-output delays and hide hold misses at the top. The constraints
# have no driving cell, which would otherwise count into every arc.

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

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "corr_channel"}]
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"

# The abstract is the same at every corner and comes with the slow view.
if {$corner eq "slow"} {
    write_abstract_lef $build_dir/$design.lef
    puts "views: wrote $design.lef"
}
