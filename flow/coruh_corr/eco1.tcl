# coruh_corr ECO 1 on release 1.1's routed top: a register write clears each event counter

# The clears are added gate by gate to release 1.1's netlist. Each counter bit's next state
# becomes 0 under its clear, and bit 0 takes the counter's event instead, so that an event in the
# cycle of the clear counts after it. A shared decoder of the write's address gives one clear a
# counter. Only the new cells are placed, with every placed cell locked, and only the nets that
# they join are routed again.

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]

set build_dir $::env(BUILD_DIR)
set start_dir $::env(START_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $start_dir/final.odb
kit_read_corners {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_rc
set block [ord::get_db_block]

# Release 1.1's timing on the sign-off extraction of each corner
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $start_dir/extract/parasitics/$name.spef
}
report_stage_timing "eco1: release 1.1"

# Cells and nets by name, as synthesis named the registers
proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "eco1: no cell $name"
    }
    return $found
}

# New cells start where their loads are, and detailed placement moves them to the nearest free
# sites. A cell's pins are given as {PIN NET ...}.
set added {}
proc add_cell {cell name pins x y} {
    global added block
    set inst [odb::dbInst_create $block [master $cell] eco1_u_$name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc add_net {name} {
    global block
    return [odb::dbNet_create $block eco1_$name]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The clock of a counter register must come from the tree's buffers alone. A register behind a
# clock gate would need that gate's enable widened by its clear, which none of these has.
proc check_ungated {inst} {
    set net [pin_net $inst CLK]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match "sg13g2_*lgcp*" $cell]} {
            error "eco1: [$inst getName] is clocked through the clock gate [[$driver getInst] getName]"
        }
        set net [pin_net [$driver getInst] A]
    }
}

# Incremental global routing from release 1.1's, with the settings of its global route. The fill
# makes room for the new cells.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
remove_fillers
global_route -start_incremental

# Cells as they stand, so that none of them moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Address decoder of the write: acc_valid and acc_write high and address bits 15 to 6 low, then
# the group of four (bits 5 to 2) and the word in the group (bits 1 and 0). Bits 5 to 0 get an
# inverter pair each, so that each address net gains one load. No net drives more than eight
# inputs, the library's fanout limit.
set valid [pin_net [find_instance {u_reg_bridge.acc_valid$*}] Q]
set write [pin_net [find_instance {u_reg_bridge.acc_write$*}] Q]
for {set bit 0} {$bit < 16} {incr bit} {
    set address($bit) [pin_net [find_instance "u_reg_bridge.acc_addr\\\[$bit\\\]\$*"] Q]
}
lassign [centre [list [find_instance {u_reg_bridge.acc_valid$*}]]] decode_x decode_y

set valid_write [add_net valid_write]
add_cell sg13g2_and2_1 valid_write [list A $valid B $write X $valid_write] $decode_x $decode_y
set high {}
foreach {name bits} {high_a {15 14 13 12} high_b {11 10 9 8}} {
    set net [add_net $name]
    set pins [list Y $net]
    foreach pin {A B C D} bit $bits {
        lappend pins $pin $address($bit)
    }
    add_cell sg13g2_nor4_1 $name $pins $decode_x $decode_y
    lappend high $net
}
set net [add_net high_c]
add_cell sg13g2_nor2_1 high_c [list A $address(7) B $address(6) Y $net] $decode_x $decode_y
lappend high $net
set low_write [add_net low_write]
add_cell sg13g2_and4_1 low_write [list A [lindex $high 0] B [lindex $high 1] C [lindex $high 2] D $valid_write \
    X $low_write] $decode_x $decode_y

for {set bit 0} {$bit < 6} {incr bit} {
    set literal(0,$bit) [add_net address_n_$bit]
    add_cell sg13g2_inv_1 address_n_$bit [list A $address($bit) Y $literal(0,$bit)] $decode_x $decode_y
    set literal(1,$bit) [add_net address_p_$bit]
    add_cell sg13g2_inv_1 address_p_$bit [list A $literal(0,$bit) Y $literal(1,$bit)] $decode_x $decode_y
}
foreach group {1 2 5 6 7 8} {
    set decoded [add_net group_$group]
    set pins [list X $decoded]
    foreach pin {A B C D} bit {5 4 3 2} {
        lappend pins $pin $literal([expr {($group >> ($bit - 2)) & 1}],$bit)
    }
    add_cell sg13g2_and4_1 group_$group $pins $decode_x $decode_y
    set group_write($group) [add_net group_write_$group]
    add_cell sg13g2_and2_1 group_write_$group [list A $decoded B $low_write X $group_write($group)] $decode_x $decode_y
}
foreach word {0 1 2 3} {
    set word_net($word) [add_net word_$word]
    add_cell sg13g2_and2_1 word_$word [list A $literal([expr {($word >> 1) & 1}],1) B $literal([expr {$word & 1}],0) \
        X $word_net($word)] $decode_x $decode_y
}

# Counters: register name, address, bits, and the register of the event that it counts
set counters {
    code_restarts      0x07 16 u_chip_counter.code_restart
    windows_dropped    0x08 16 u_peak_refine.window_dropped
    closes_ignored     0x09 16 u_sweep_control.close_ignored
}
for {set channel 0} {$channel < 4} {incr channel} {
    lappend counters near_drops\[$channel\] [expr {0x14 + $channel}] 16 u_photon_gate.near_drop\[$channel\]
    lappend counters queue_drops\[$channel\] [expr {0x18 + $channel}] 16 u_photon_gate.queue_drop\[$channel\]
    lappend counters stale_drops\[$channel\] [expr {0x1C + $channel}] 16 u_photon_queue$channel.stale_drop
    lappend counters photons_loaded\[$channel\] [expr {0x20 + $channel}] 32 u_code_server.photon_loaded\[$channel\]
}

set touched {}
foreach net [concat [list $valid $write] [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {set address($bit)}]] {
    dict set touched [$net getName] $net
}
set counted 0
foreach {counter address_value width event} $counters {
    set tag [string map {\[ _ \] {}} $counter]
    set escaped [string map {\[ \\\[ \] \\\]} $counter]
    set registers {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set inst [find_instance "u_config_regs.$escaped\\\[$bit\\\]\$*"]
        check_ungated $inst
        lappend registers $inst
    }
    set event_net [pin_net [find_instance "[string map {\[ \\\[ \] \\\]} $event]\$*"] Q]
    dict set touched [$event_net getName] $event_net

    # The counter's clear, through a buffer for each eight of its registers
    set decoded [add_net clear_decoded_$tag]
    add_cell sg13g2_and2_1 clear_decoded_$tag [list A $group_write([expr {$address_value >> 2}]) \
        B $word_net([expr {$address_value & 3}]) X $decoded] $decode_x $decode_y
    for {set first 0} {$first < $width} {incr first 8} {
        set part [expr {$first / 8}]
        set clear($part) [add_net clear_${tag}_$part]
        lassign [centre [lrange $registers $first [expr {$first + 7}]]] x y
        add_cell sg13g2_buf_2 clear_${tag}_$part [list A $decoded X $clear($part)] $x $y
    }

    # Next state: bit 0 takes the event under the clear, the others 0
    for {set bit 0} {$bit < $width} {incr bit} {
        set inst [lindex $registers $bit]
        set d_pin [$inst findITerm D]
        set old_next [$d_pin getNet]
        dict set touched [$old_next getName] $old_next
        $d_pin disconnect
        set next [add_net next_${tag}_$bit]
        set bit_clear $clear([expr {$bit / 8}])
        lassign [centre [list $inst]] x y
        if {$bit == 0} {
            add_cell sg13g2_mux2_1 next_${tag}_$bit [list A0 $old_next A1 $event_net S $bit_clear X $next] $x $y
        } else {
            add_cell sg13g2_nor2b_1 next_${tag}_$bit [list A $bit_clear B_N $old_next Y $next] $x $y
        }
        $d_pin connect $next
        incr counted
    }
}
puts "eco1: [llength $added] cells added for $counted counter registers of [expr {[llength $counters] / 4}] counters"

# Placement of the new cells alone, with every other cell locked
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "eco1: moved $name"
    }
}
puts "eco1: $moved cells of release 1.1 moved"

# Routing of the nets that the new cells join
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [dict size $touched] nets routed again"
global_route -end_incremental

# No antenna repair on the global routes: it put jumpers into 87 of release 1.1's routed nets,
# port nets among them, whose figures in the abstract then changed. The detailed router's own
# cure leaves no violation here.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $build_dir/eco1_drc.rpt -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas

# Timing on the router's own extraction of the changed layout
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/eco1.spef
read_spef $build_dir/eco1.spef
report_stage_timing "eco1: after"
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -through [get_nets eco1_*] -format full_clock_expanded -digits 3
    report_checks -path_delay min -scenes [$scene name] -through [get_nets eco1_*] -format full_clock_expanded -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco1: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"
drt::check_drc -output_file $build_dir/final_drc.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
