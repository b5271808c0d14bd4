# corr_channel placement, scan stitching and repair

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

set build_dir $::env(BUILD_DIR)
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.55}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/3_pdn.odb
kit_read_libs slow
read_sdc $::env(SDC)
kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Spare cells
# They go in fixed ahead of the first placement, so that the placer spreads the logic round them
# and the utilization counts them. SPARE_PITCH is the pitch of their grid in um.
if {[info exists ::env(SPARE_PITCH)]} {
    spare_cells $::env(SPARE_PITCH) $build_dir/spare_cells.tsv
}

# Registers whose names start with prefix, and the logic in front of them back to other registers,
# macros and ports
proc fanin_cone {prefix} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match "${prefix}.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend cells [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"
                || [$driver isFixed]} {
                continue
            }
            lappend cells [$driver getName]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# First placement
# PLACE_PADDING sites either side of every cell, where the speed grade asks for them: its
# peak_pick comparators packed into one spot whose vertical wires overflowed the router's Metal4.
# PLACE_CONE_PADDING sites either side of the registers named PLACE_CONE.* and of their fan-in
# logic, where a release asks for more room round that unit alone.
if {[info exists ::env(PLACE_PADDING)]} {
    set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}
if {[info exists ::env(PLACE_CONE)]} {
    set prefix $::env(PLACE_CONE)
    set sites $::env(PLACE_CONE_PADDING)
    set cone [fanin_cone $prefix]
    set_placement_padding -instances [get_cells $cone] -left $sites -right $sites
    puts "place: $sites sites either side of the [llength $cone] cells of ${prefix}'s registers and their logic"
}
global_placement -timing_driven -density $density {*}[tool_options place]

# Scan chains
# Four strips west to east, each a U from the doorway and back, with scan_in and scan_out at
# its ends. Synchronizer stages stay in pairs.
set chains {}
foreach strip [scan_strips [scan_flops] 4] {
    lappend chains [scan_order_u $strip]
}
set chains [scan_keep_synchronizers $chains {*sync*}]
set block [ord::get_db_block]
for {set k 0} {$k < 4} {incr k} {
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
    set tail [$block findBTerm "scan_out\[$k\]"]
    scan_connect $head [lmap flop [lindex $chains $k] {list flop $flop}] $tail
    puts "place: chain $k has [llength [lindex $chains $k]] flops"
}

# Second placement with the chains
global_placement -incremental -density $density {*}[tool_options place]

# Port buffers
# Every switching port gets a buffer of its own, so that its load and drive stand apart from the
# doorway registers for the timing view.
buffer_ports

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
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -verbose -allow_congestion -congestion_report_file $build_dir/4_place_congestion.rpt
}
