# One hand-off SDC read into its level's hand-off netlist, with the kit's views and the hand-off's own at its corner

# HANDOFF is the hand-off folder, LEVEL the level, CORNER the corner (slow, typ or fast),
# CHECK_SDC the file and PARTITION the partition's module (corr_channel by default).
# scripts/check_views.py runs this and judges what the timer says between the two marker lines.

source [file join [file dirname [file normalize [info script]]] .. flow common kit.tcl]

foreach name {HANDOFF LEVEL CORNER CHECK_SDC} {
    if {![info exists ::env($name)]} {
        puts "---- error: $name is not set"
        exit 1
    }
}
set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set corner $::env(CORNER)
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]

# Views and netlist
# The top instantiates the partition and the TDC, which the hand-off gives as timing views.
if {[catch {
    kit_read_libs $corner
    if {$level eq "coruh_corr"} {
        read_liberty $handoff/tdc_4ch_$corner.lib
        read_liberty $handoff/${partition}_$corner.lib
    }
    read_verilog $handoff/$level.v
    link_design $level
} message]} {
    puts "---- error: $message"
    exit 1
}

# Constraints
puts "---- read_sdc $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "---- error: $message"
    exit 1
}
puts "---- read_sdc done: [llength [all_clocks]] clocks"
