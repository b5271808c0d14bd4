# The assembled chip for flat timing: the top and its four partitions from their routed netlists,
# each with its own extracted parasitics

# TOP_DIR and PARTITION_DIR hold each level's final.v, and PARTITION names the partition's module
# (corr_channel by default). TOP_SPEF and PARTITION_SPEF are each level's sign-off extraction at
# the corner, the same files its own sign-off times with. CHECK_MODE (func or shift) and
# CHECK_CORNER (slow or fast) pick the libraries and the mode, and TOP_SDC is the top's sign-off
# constraints of that mode and corner, as scripts/write_handoff_sdc.tcl writes them flat for the
# hand-off. At the slow corner the constraints also scale the TDC's arcs down to the data sheet's
# 0.5 ns for hold, so the capture path is checked against both bounds.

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
set constraints [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : ""}]
set top $::env(TOP_DIR)
set partition $::env(PARTITION_DIR)
set partition_module [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
set missing {}
foreach path [concat $libraries $partition/final.v $top/final.v [list $constraints $top_spef $partition_spef]] {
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

# Port references
# The port delays count from the register nearest the mean clock arrival over the top's own
# registers, as in the top's sign-off and the hand-off SDC. Read from the sources here, the
# constraints would take the mean over every register of the chip, which the partitions' earlier
# clock pull ahead, so the top's constraints are read as written flat from the top alone.
set input [open $constraints]
set text [read $input]
close $input
set header [lindex [split $text "\n"] 0]
if {![string match "# coruh_corr in $mode at the $corner corner *" $header]} {
    result 0 "constraints $run" "$constraints is not the top's in $mode at the $corner corner: '$header'"
    finish
}
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
}
set partition_names [lmap cell $partitions {get_full_name $cell}]
set inside {}
set named {}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        lappend named "$clock from $pin"
        set found [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin]]
        if {[llength $found] != 1 || [lindex [split $pin /] 0] in $partition_names} {
            lappend inside "$clock from $pin"
        }
    }
}
if {[llength $named] == 0} {
    result 0 "reference $run" "no port delay of $constraints has a reference pin"
} elseif {[llength $inside]} {
    result 0 "reference $run" "[join $inside {, }] is no register of the top alone, whose mean the sign-off and the hand-off take"
} else {
    result 1 "reference $run" "[join $named {, }]"
}

# Constraints and parasitics
# The parasitics are read after the constraints, since the SDC's loads reach no net reduced before them.
if {[catch {
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    read_spef $top_spef
    foreach cell $partitions {
        read_spef -path [get_full_name $cell] $partition_spef
    }
} message]} {
    result 0 "read $run" $message
    finish
}
