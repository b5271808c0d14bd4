# coruh_corr clock tree: the TDC subtree, the tree for the rest, and timing repair on it

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] tdc.tcl]
source [file join [file dirname [info script]] reset.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/4_place.odb
kit_read_corners {slow fast}
read_sdc $::env(SDC)
set_max_transition 0.6 [current_design]
kit_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# TDC subtree
# The TDC clock pin and the tdc_capture flops share one driver with six leaves of their own, so
# their skew is that of one small tree. The kit's fanout limit of 8 holds on clock nets too, so
# the flops are split into five leaves of equal size, and the sixth leaf takes the TDC pin with
# the few flops nearest to it and is the lightest. The subtree is kept as built, and the tree
# builder balances it as one sink against the rest.
set tdc [tdc_instance]
set tdc_clock [$tdc findITerm clk]
set root [$tdc_clock getNet]
set flops [tdc_capture_flops]
foreach flop $flops {
    if {[[$flop findITerm CLK] getNet] ne $root} {
        error "[$flop getName] is not clocked from the net of the TDC clock pin"
    }
}
set leaves 6
set per_leaf [expr {int(ceil(([llength $flops] + 1) / double($leaves)))}]
set light [expr {[llength $flops] - ($leaves - 1) * $per_leaf}]
if {$per_leaf > 8 || $light < 0 || $light + 1 > $per_leaf} {
    error "[llength $flops] tdc_capture flops do not fit on $leaves leaves of 8"
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Flops nearest to the TDC pin go on its leaf, the others on five leaves by rows, south to north.
lassign [pin_point $tdc_clock] pin_x pin_y
set by_distance [lsort -real -index 0 [lmap flop $flops {
    lassign [pin_point [$flop findITerm CLK]] x y
    list [expr {hypot($x - $pin_x, $y - $pin_y)}] $flop
}]]
set groups [list [lmap item [lrange $by_distance 0 [expr {$light - 1}]] {lindex $item 1}]]
set rest [lmap item [lrange $by_distance $light end] {lindex $item 1}]
set rest [lsort -command {apply {{a b} {
    lassign [pin_point [$a findITerm CLK]] ax ay
    lassign [pin_point [$b findITerm CLK]] bx by
    expr {$ay == $by ? $ax - $bx : $ay - $by}
}}} $rest]
for {set k 0} {$k < $leaves - 1} {incr k} {
    lappend groups [lrange $rest [expr {$k * $per_leaf}] [expr {($k + 1) * $per_leaf - 1}]]
}

# The leaf of the TDC pin stands just outside the ring, beside the pin; the other leaves and the
# driver stand at the middle of their sinks.
set leaf_master [$db findMaster sg13g2_buf_4]
set driver_master [$db findMaster sg13g2_buf_8]
set driver [odb::dbInst_create $block $driver_master tdc_clock_driver]
set trunk [odb::dbNet_create $block tdc_clock_trunk]
$trunk setSigType CLOCK
[$driver findITerm A] connect $root
[$driver findITerm X] connect $trunk
set tree_cells [list $driver]
set tree_nets [list $trunk]
set leaf_points {}
set k 0
foreach group $groups {
    set leaf [odb::dbInst_create $block $leaf_master tdc_clock_leaf$k]
    set net [odb::dbNet_create $block tdc_clock_branch$k]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm X] connect $net
    set points {}
    foreach flop $group {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $net
        lappend points [pin_point $pin]
    }
    if {$k == 0} {
        $tdc_clock disconnect
        $tdc_clock connect $net
        set ring_edge [expr {[[$tdc getBBox] xMax] + round(12.0 * $units)}]
        set point [list $ring_edge $pin_y]
    } else {
        set point [centroid $points]
    }
    $leaf setLocation {*}$point
    $leaf setPlacementStatus PLACED
    lappend leaf_points $point
    lappend tree_cells $leaf
    lappend tree_nets $net
    puts "cts: tdc_clock_leaf$k drives [llength $group] flops[expr {$k == 0 ? " and the TDC clock pin" : ""}]"
    incr k
}
$driver setLocation {*}[centroid $leaf_points]
$driver setPlacementStatus PLACED
detailed_placement
set_dont_touch [get_cells [lmap cell $tree_cells {$cell getName}]]
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]

# Tree
# Leaves take 8 sinks at most, for the fanout limit. The skew bound keeps the port registers near
# the mean arrival that the port budgets count from. The partitions are sinks with the latency of
# their timing views, which the tree balances.
set max_skew 0.15
clock_tree_synthesis -sink_clustering_size 8 {*}[tool_options tree $max_skew]

# Budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree
report_tdc_skew cts

# Repair
# Hold keeps 0.08 ns in hand for the sign-off extraction, and 0.1 ns at the code RAMs, which the
# kit's RAMs need at sign-off.
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 0.05
kit_repair_hold [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.08}]
detailed_placement
check_placement -verbose

write_db $build_dir/5_cts.odb

# Report
estimate_parasitics -placement
report_stage_timing cts
report_reset_tree cts
report_clock_tree
report_tdc_skew cts
lassign [plan_utilization] ratio cells free
puts [format "cts: utilization %.1f%% (%.0f um2 of cells over %.0f um2 free)" [expr {100 * $ratio}] $cells $free]
