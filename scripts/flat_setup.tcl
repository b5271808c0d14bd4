# The assembled chip for flat timing: the top and its four partitions from their routed netlists,
# each with its own extracted parasitics

# TOP_DIR and PARTITION_DIR hold each level's final.v, and PARTITION names the partition's module
# (corr_channel by default). TOP_SPEF and PARTITION_SPEF are each level's sign-off extraction at
# the corner, the same files its own sign-off times with. CHECK_MODE picks the sign-off constraints
# (func or shift) and CHECK_CORNER the libraries (slow or fast). At the slow corner the constraints
# also scale the TDC's arcs down to the data sheet's 0.5 ns for hold, so the capture path is
# checked against both bounds.

if {![info exists ::check_name]} {
    set ::check_name flat_timing
}
set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
proc finish {} {
    global passed failed
    puts "$::check_name: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

set corners {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {![dict exists $corners $corner] || [lsearch {func shift} $mode] < 0} {
    result 0 arguments "CHECK_MODE '$mode' or CHECK_CORNER '$corner' unknown"
    finish
}
set run "$mode $corner"

# Views and layouts
lassign [dict get $corners $corner] cells suffix
set platform "$::env(FLOW_HOME)/platforms/ihp-sg13g2"
set sram "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
set root [file normalize [file join [file dirname [info script]] ..]]
set libraries [list $platform/lib/$cells.lib \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$suffix.lib \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$suffix.lib \
    $root/views/tdc_4ch_$corner.lib]
set constraints [list $root/constraints/coruh_corr_drive.sdc $root/constraints/coruh_corr_$mode.sdc]
set top $::env(TOP_DIR)
set partition $::env(PARTITION_DIR)
set partition_module [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
set missing {}
foreach path [concat $libraries $constraints $partition/final.v $top/final.v [list $top_spef $partition_spef]] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    result 0 files "missing: $missing"
    finish
}
if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $partition/final.v
    read_verilog $top/final.v
    link_design coruh_corr
} message]} {
    result 0 link $message
    finish
}

# Each partition must be linked to its netlist, not taken as a cell of a timing view.
set partitions [get_cells -filter "ref_name == $partition_module" *]
set flat [llength [lsearch -all [lmap cell $partitions {get_property $cell is_hierarchical}] 1]]
result [expr {[llength $partitions] == 4 && $flat == 4}] partitions "$flat of [llength $partitions] partitions linked to their netlist"

# Parasitics and constraints
# The SDC takes the register nearest the mean clock arrival as the reference pin of its port
# delays, so the parasitics are read before it, or that register is picked from latencies without
# wires. They are read again after it, since the SDC's loads reach no net reduced before them.
proc read_parasitics {} {
    global top_spef partition_spef partitions
    read_spef $top_spef
    foreach cell $partitions {
        read_spef -path [get_full_name $cell] $partition_spef
    }
}
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
if {[catch {
    read_parasitics
    set ::clock_tree_built 1
    foreach sdc $constraints {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_parasitics
} message]} {
    result 0 "read $run" $message
    finish
}
