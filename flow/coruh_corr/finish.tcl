# coruh_corr final database, parasitics and timing at both corners

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]
source [file join [file dirname [info script]] tdc.tcl]
source [file join [file dirname [info script]] reset.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/8_eco.odb
kit_read_corners {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Hand-off files, written ahead of the extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

# Parasitics by the kit's extraction rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# Timing
report_stage_timing finish
report_reset_tree finish
report_clock_tree
report_tdc_skew finish
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}

# TDC capture, from the TDC clock pin through the arcs of its timing view
set tdc_name [[tdc_instance] getName]
report_checks -path_delay max -through [get_pins $tdc_name/valid*] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_pins $tdc_name/valid*] -format full_clock_expanded -digits 3

report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "finish: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"

# Router's check and figures
drt::check_drc -output_file $build_dir/final_drc.rpt
lassign [plan_utilization] ratio cells free
puts [format "finish: utilization %.1f%% (%.0f um2 of cells over %.0f um2 free)" [expr {100 * $ratio}] $cells $free]
set die [[ord::get_db_block] getDieArea]
puts [format "finish: die %.2f x %.2f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
