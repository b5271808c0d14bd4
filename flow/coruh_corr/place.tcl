# coruh_corr placement, scan stitching and repair

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] tdc.tcl]
source [file join [file dirname [info script]] reset.tcl]

set build_dir $::env(BUILD_DIR)
# The spine's cells fill about 34% of its free area since the area recovery, so the placer's
# target density drops from 0.62 with them, which spreads the logic at the code RAMs' corners.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.50}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/3_pdn.odb
kit_read_libs slow
read_sdc $::env(SDC)

# Repairs hold every net to a slew of 0.6 ns, under the kit's own limits: a weak gate on a long
# wire met those and still missed setup at sign-off by far more than the flow's slack showed.
set_max_transition 0.6 [current_design]

kit_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

set block [ord::get_db_block]
# A speed grade's partition module carries its size, such as corr_channel_p8.
set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]
set units [$block getDbUnitsPerMicron]

# TDC capture beside the ring
# The tdc_capture flops are held to a strip just east of the TDC ring, so that the TDC outputs
# cross the ring straight into them and the TDC subtree of the clock stays small.
set tdc_box [[tdc_instance] getBBox]
set ring [expr {round(10.0 * $units)}]
set strip [expr {round(40.0 * $units)}]
set region [odb::dbRegion_create $block tdc_capture]
odb::dbBox_create $region [expr {[$tdc_box xMax] + $ring}] [expr {[$tdc_box yMin] - $ring}] \
    [expr {[$tdc_box xMax] + $ring + $strip}] [expr {[$tdc_box yMax] + $ring}]
set group [odb::dbGroup_create $region tdc_capture]
foreach flop [tdc_capture_flops] {
    $group addInst $flop
}

# Code bus repeaters (TOP_REPEATER_REGIONS)
# Each repeater's registers are held in a box over the doorways of the two partitions that it
# feeds, widened by 100 um and kept off the code RAMs. Left free, the west repeater went east of
# the code RAMs, pulled there by the settings registers, and its code bus ran the length of the
# strip between the RAMs twice on its way to the west doorways.
if {[info exists ::env(TOP_REPEATER_REGIONS)] && $::env(TOP_REPEATER_REGIONS)} {
    set rams_x0 1e12
    set rams_x1 0
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            set rams_x0 [expr {min($rams_x0, [[$inst getBBox] xMin])}]
            set rams_x1 [expr {max($rams_x1, [[$inst getBBox] xMax])}]
        }
    }
    set halo [expr {round(10.0 * $units)}]
    set widen [expr {round(100.0 * $units)}]
    foreach repeater {u_bus_west u_bus_east} {
        set members {}
        set doorway_x0 1e12
        set doorway_x1 0
        set spine_y0 0
        set spine_y1 1e12
        foreach inst [$block getInsts] {
            if {![string match $repeater.* [$inst getName]]} {
                continue
            }
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach sink [[$iterm getNet] getITerms] {
                    set partition [$sink getInst]
                    if {[[$partition getMaster] getName] ne $partition_master} {
                        continue
                    }
                    set pin [$sink getBBox]
                    set doorway_x0 [expr {min($doorway_x0, [$pin xMin])}]
                    set doorway_x1 [expr {max($doorway_x1, [$pin xMax])}]
                    set box [$partition getBBox]
                    if {[$box yMax] <= [[$block getDieArea] dy] / 2} {
                        set spine_y0 [expr {max($spine_y0, [$box yMax])}]
                    } else {
                        set spine_y1 [expr {min($spine_y1, [$box yMin])}]
                    }
                }
            }
        }
        if {![llength $members] || $doorway_x1 == 0} {
            error "no registers of $repeater that feed a partition"
        }
        set x0 [expr {$doorway_x0 - $widen}]
        set x1 [expr {$doorway_x1 + $widen}]
        if {$x1 > $rams_x0 - $halo && $x0 < $rams_x0} {
            set x1 [expr {$rams_x0 - $halo}]
        }
        if {$x0 < $rams_x1 + $halo && $x1 > $rams_x1} {
            set x0 [expr {$rams_x1 + $halo}]
        }
        set region [odb::dbRegion_create $block $repeater]
        odb::dbBox_create $region $x0 [expr {$spine_y0 + $halo}] $x1 [expr {$spine_y1 - $halo}]
        set group [odb::dbGroup_create $region $repeater]
        foreach inst $members {
            $group addInst $inst
        }
        puts [format "place: %d cells of %s held to x %.1f to %.1f um" [llength $members] $repeater \
            [expr {$x0 / double($units)}] [expr {$x1 / double($units)}]]
    }
}

# Port buffers
# Every switching port gets a buffer of its own, so that its load and drive stay those of the
# port budgets. They go in ahead of placement, before any repair has buffered a port in its own
# way. The SPAD lines are analog and go to the TDC unbuffered.
set analog [get_nets -of_objects [get_ports spad_hit*]]
set_dont_touch $analog
buffer_ports -inputs -outputs
unset_dont_touch $analog

# Partition resets
# The synchronized reset reaches every top register, and repairs buffered it as one tree, in
# which the far partitions' reset pins sat a dozen buffers deep and missed their port budget.
# Each partition therefore gets its own copy of the gate that drives its reset pin, on a net of
# its own, which the placer pulls towards the partition's doorway. The copies are kept from the
# repairs, which would otherwise merge them back.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set reset_copies {}
foreach partition $partitions {
    set pin [$partition findITerm rst_n]
    set drivers {}
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "[$partition getName]/rst_n has [llength $drivers] drivers"
    }
    set gate [[lindex $drivers 0] getInst]
    set name "reset_copy_[$partition getName]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "reset_[$partition getName]"]
    foreach iterm [$gate getITerms] {
        set term [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            [$copy findITerm $term] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            [$copy findITerm $term] connect $net
        }
    }
    $pin disconnect
    $pin connect $net
    lappend reset_copies $name
    puts "place: [$partition getName]/rst_n driven by $name, a copy of [$gate getName] ([[$gate getMaster] getName])"
}
set_dont_touch [get_cells $reset_copies]

# Spare cells
# They go in fixed ahead of the first placement, so that the placer spreads the logic round them
# and the utilization counts them. SPARE_PITCH is the pitch of their grid in um. They keep out of
# the TDC ring, the tdc_capture strip and the channels.
if {[info exists ::env(SPARE_PITCH)]} {
    spare_cells $::env(SPARE_PITCH) $build_dir/spare_cells.tsv
}

# Spare groups inside the repeater regions (SPARE_REGIONS), which the grid leaves out, on a grid
# of SPARE_REGION_PITCH
if {[info exists ::env(SPARE_REGIONS)] && $::env(SPARE_REGIONS)} {
    spare_cells_in_regions {u_bus_west u_bus_east} $::env(SPARE_REGION_PITCH) $build_dir/spare_cells.tsv
}

# First placement
# One site either side of every cell spreads the code server's shifters, whose pins crowded the
# strip between the code RAMs. The placer swells cells where its own routes congest, and judges
# them against the layer adjustments of the global route stage, so that it clears the strip for
# the capacity the router will really have there. It aims at 90% of that capacity, since the
# repairs after the tree add buffers at the code RAMs' pins.
set_placement_padding -global -left 1 -right 1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $density {*}[tool_options place]

# Scan chains
# Top chain k runs through chains 2(k mod 2) and 2(k mod 2) + 1 of partition k/2, as the RTL wires
# them, and then through a top segment to its scan_out port. With the segment last, every partition
# scan input keeps the net that the RTL gives it. Flops in the west half of the spine go to the
# chains of the west partitions (0 and 2), those in the east half to the chains of the east
# partitions (1 and 3). The register-clock flops close chain 0, behind a lockup latch from the
# core clock.
set core_flops {}
set register_flops {}
foreach flop [scan_flops] {
    switch [scan_clock_root $flop] {
        clk { lappend core_flops $flop }
        reg_clk { lappend register_flops $flop }
        default { error "scan flop [$flop getName] has no clock from a port" }
    }
}
lassign [scan_strips $core_flops 2] west_flops east_flops
set segments [dict create]
foreach half [list $west_flops $east_flops] chains {{0 1 4 5} {2 3 6 7}} {
    foreach strip [scan_strips $half 4] k $chains {
        dict set segments $k [scan_order_u $strip]
    }
}
set ordered [scan_keep_synchronizers [list [scan_order_u $register_flops] {*}[dict values $segments]] {*sync*}]
set register_chain [lindex $ordered 0]
set keys [dict keys $segments]
foreach k $keys chain [lrange $ordered 1 end] {
    dict set segments $k $chain
}

for {set k 0} {$k < 8} {incr k} {
    set elements {}
    set partition [lindex $partitions [expr {$k / 2}]]
    foreach chain [list [expr {2 * ($k % 2)}] [expr {2 * ($k % 2) + 1}]] {
        lappend elements [list pass [$partition findITerm "scan_in\[$chain\]"] [$partition findITerm "scan_out\[$chain\]"]]
    }
    lappend elements {*}[lmap flop [dict get $segments $k] {list flop $flop}]
    if {$k == 0 && [llength $register_chain]} {
        lappend elements [list latch [scan_lockup scan_lockup_clk clk [lindex [dict get $segments $k] end]]]
        lappend elements {*}[lmap flop $register_chain {list flop $flop}]
    }
    # The chain starts behind the port's own buffer.
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
    set loads {}
    foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set head [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    scan_connect $head $elements [$block findBTerm "scan_out\[$k\]"]
    puts "place: chain $k has [llength $elements] elements through [$partition getName]"
}

# Buffers left behind
# The first placement's repairs buffered the RTL's scan nets between the partition chains. The
# stitched chains no longer use those nets, so their buffers have lost their driver or their
# loads, and are removed. Spare buffers and inverters drive nothing by design and stay.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        set driven 0
        set used 0
        if {$input ne "NULL"} {
            set driven [llength [$input getBTerms]]
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    incr driven
                }
            }
        }
        if {$output ne "NULL"} {
            set used [llength [$output getBTerms]]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr used
                }
            }
        }
        if {!$driven || !$used} {
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
}
puts "place: $removed buffers removed from the RTL's scan nets"

# Second placement with the chains
# The constraints are read again, since those of chain 0's clock crossings name the lockup latch
# that stitching has just added.
read_sdc $::env(SDC)
global_placement -incremental -density $density {*}[tool_options place]

# Core reset tree
# Left to the repairs, the core reset grew into chains of small buffers along the spine, some 30
# deep and over 5 ns long at the slow corner. The tree is planned from where its pins are placed
# instead. Pins are clustered into groups of at most 8 (the kit's fanout limit) that lie within
# 600 um of the group's median point, and a buffer there drives each group. The buffers are
# clustered in the same way, level by level, until no two lie within reach. Those left hang on a
# trunk from the gate, with a repeater at least every 600 um. The gate stays where placement put it,
# near the middle of the spine: the synchronizer's own net crosses the spine to the partitions'
# copies anyway, and a trunk from beside the synchronizer ran a second time along the strip between
# the code RAMs. Buffers off the trunk are sized for their estimated load (pins, and straight runs
# of wire to them) at 40 fF per unit of drive. The trunk takes the largest buffer, since a long
# reset net on a small driver can be pulsed by crosstalk. Cells and nets of the tree are kept from
# the repairs, whose fanout limit keeps the slew margin too and would split every group of 8.
lassign [reset_gate] sync gate
set root [[reset_output $gate] getNet]
lassign [reset_walk $root] loads buffers
foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $root
}
foreach buffer $buffers {
    set net [[reset_output $buffer] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
puts "place: [llength $buffers] buffers removed from the core reset"

set reach [expr {round(600.0 * $units)}]
set wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6 / $units}]
set sizes {2 sg13g2_buf_2 4 sg13g2_buf_4 8 sg13g2_buf_8 16 sg13g2_buf_16}
set input_cap [dict create]
proc pin_cap {iterm} {
    global input_cap
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $input_cap $key]} {
        dict set input_cap $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $input_cap $key]
}
proc reset_buffer {name point sinks strong} {
    global block sizes wire_cap reset_cells reset_nets
    set load 0.0
    foreach sink $sinks {
        lassign $sink x y iterm
        set load [expr {$load + [pin_cap $iterm] + $wire_cap * [reset_distance $sink $point]}]
    }
    foreach {drive master} $sizes {
        if {!$strong && $load <= 0.04 * $drive} {
            break
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block [string map {reset_tree reset_branch} $name]]
    [$buffer findITerm X] connect $net
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend reset_cells $name
    lappend reset_nets [$net getName]
    return [list {*}$point [$buffer findITerm A]]
}

set reset_cells {}
set reset_nets {}
set items [lmap load $loads {list {*}[reset_point [lindex $load 0]] [lindex $load 0]}]
set level 1
set trunk 0
while {!$trunk} {
    set groups [reset_cluster $items 8 $reach]
    if {[llength $groups] == [llength $items]} {
        if {[llength $items] <= 8} {
            set trunk 1
            set groups [list $items]
        } else {
            set groups [reset_cluster $items 8 1e15]
        }
    }
    set next {}
    set k 0
    foreach group $groups {
        set centre [expr {$trunk ? [$gate getLocation] : [reset_centre $group]}]
        set sinks {}
        set branch 0
        foreach item $group {
            set steps [expr {int(ceil([reset_distance $item $centre] / double($reach)))}]
            lassign $item x y
            for {set step 1} {$step < $steps} {incr step} {
                set share [expr {$step / double($steps)}]
                set point [list [expr {round($x + ([lindex $centre 0] - $x) * $share)}] \
                    [expr {round($y + ([lindex $centre 1] - $y) * $share)}]]
                set item [reset_buffer "reset_tree_${level}_${k}_${branch}_$step" $point [list $item] $trunk]
            }
            lappend sinks $item
            incr branch
        }
        if {[llength $group] == 1 && !$trunk} {
            lappend next [lindex $group 0]
        } else {
            lappend next [reset_buffer "reset_tree_${level}_$k" $centre $sinks $trunk]
        }
        incr k
    }
    set items $next
    incr level
}
[lindex $items 0 2] connect $root
set_dont_touch [get_cells $reset_cells]
set_dont_touch [get_nets $reset_nets]
puts "place: core reset tree of [llength $reset_cells] buffers in [expr {$level - 1}] levels over [llength $loads] pins,\
    from [$gate getName] ([[$gate getMaster] getName])"

# Repair and legalize
# Slew and load keep 20% and 15% in hand here and in the later stages, because sign-off extracts
# the slow corner with 12% more capacitance than the flow's rules.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 15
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
report_reset_tree place

# Congestion estimate
if {![info exists ::env(PLACE_ROUTE_ESTIMATE)] || $::env(PLACE_ROUTE_ESTIMATE)} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
    global_route -verbose -allow_congestion -congestion_report_file $build_dir/4_place_congestion.rpt
}
