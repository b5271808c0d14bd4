# Core reset: its gate, its loads through buffers and the tree over them

proc reset_is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate|inv)_\w+$} $master]
}

# An inverter whose output feeds only logic, through buffers and inverters at most, and no reset
# pin takes the reset as data (a clock gate's enable that opens while reset is asserted). It is a
# load of the tree itself, and the buffers and inverter pairs that the repairs put after it are
# theirs.
proc reset_logic_inverter {inst} {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        return 0
    }
    set nets [list [[$inst findITerm Y] getNet]]
    set logic 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            set name [$master getName]
            if {[regexp {^sg13g2_(buf|dlygate)_} $name]} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $name]} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {![string match sg13g2_* $name]
                || [string match reset_copy_* [$load getName]]
                || [$iterm getMTerm] in [list [$master findMTerm RESET_B] [$master findMTerm SET_B]]} {
                return 0
            } else {
                incr logic
            }
        }
    }
    return [expr {$logic > 0}]
}

# Loads of a net through buffers and inverter pairs, as {ITERM DEPTH} with the cells in front of
# it counted, and the cells passed
proc reset_walk {net} {
    set loads {}
    set buffers {}
    set nets [list [list $net 0 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net depth inverted
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {!$inverted && [reset_is_buffer $master] && [reset_logic_inverter $inst]} {
                lappend loads [list $iterm $depth]
            } elseif {[reset_is_buffer $master]} {
                set inverter [string match sg13g2_inv_* $master]
                lappend buffers $inst
                lappend nets [list [[$inst findITerm [expr {$inverter ? "Y" : "X"}]] getNet] [expr {$depth + 1}] \
                    [expr {$inverted ^ $inverter}]]
            } elseif {$inverted} {
                error "reset: [$inst getName] takes [$net getName] through an odd number of inverters"
            } else {
                lappend loads [list $iterm $depth]
            }
        }
    }
    return [list $loads $buffers]
}

# The gate after the synchronizer that drives the top's own reset pins. The synchronizer's second
# stage also drives the partitions' copies of the gate and the next flop of its scan chain.
proc reset_gate {} {
    set block [ord::get_db_block]
    set stages {}
    foreach inst [$block getInsts] {
        if {[string match {u_rst_sync.stage2*} [$inst getName]]} {
            lappend stages $inst
        }
    }
    if {[llength $stages] != 1} {
        error "reset: [llength $stages] second stages of u_rst_sync"
    }
    set stage [lindex $stages 0]
    set gates {}
    foreach load [lindex [reset_walk [[$stage findITerm Q] getNet]] 0] {
        set inst [[lindex $load 0] getInst]
        if {[$inst findITerm CLK] eq "NULL" && ![string match reset_copy_* [$inst getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 1} {
        error "reset: u_rst_sync drives [llength $gates] gates besides the partitions' copies"
    }
    return [list $stage [lindex $gates 0]]
}

proc reset_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset: [$inst getName] has no output"
}

proc reset_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Median point of items {X Y ...}, where the wires to them are shortest
proc reset_centre {items} {
    set middle [expr {[llength $items] / 2}]
    return [list [lindex [lsort -integer [lmap item $items {lindex $item 0}]] $middle] \
        [lindex [lsort -integer [lmap item $items {lindex $item 1}]] $middle]]
}

proc reset_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Split items {X Y ...} into groups of at most size whose members all lie within reach of the
# group's centre, halving across the longer side of the bounding box. Above size the cut falls on
# a multiple of size, so that every group but one is full.
proc reset_cluster {items size reach} {
    set centre [reset_centre $items]
    set far 0
    foreach item $items {
        set far [expr {max($far, [reset_distance $item $centre])}]
    }
    set count [llength $items]
    if {$count == 1 || ($count <= $size && $far <= $reach)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    if {$count > $size} {
        set cut [expr {$size * int(ceil(ceil($count / double($size)) / 2.0))}]
    } else {
        set cut [expr {$count / 2}]
    }
    return [concat [reset_cluster [lrange $items 0 [expr {$cut - 1}]] $size $reach] \
        [reset_cluster [lrange $items $cut end] $size $reach]]
}

# Insertion delay from the synchronizer to the farthest reset pin, and the worst recovery and
# removal slack of the paths from the synchronizer to the top's own reset pins, at each corner
proc report_reset_tree {stage} {
    lassign [reset_gate] sync gate
    lassign [reset_walk [[reset_output $gate] getNet]] loads buffers
    set tree 0
    foreach buffer $buffers {
        if {[string match reset_tree_* [$buffer getName]]} {
            incr tree
        }
    }
    set depth [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    puts [format "%s: core reset drives %d pins through %d buffers, %d of them the planned tree, at most %d deep" \
        $stage [llength $loads] [llength $buffers] $tree $depth]

    set names [lmap load $loads {
        set iterm [lindex $load 0]
        format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set pins [get_pins $names]
    if {[llength $pins] != [llength $loads]} {
        error "reset: [llength $pins] of [llength $loads] reset pins found by the timer"
    }
    set output "[$sync getName]/Q"
    foreach scene [sta::scenes] {
        set name [$scene name]
        set latest ""
        set arrival -1e9
        set recovery 1e9
        foreach path [find_timing_paths -path_delay max -through [get_pins $output] -to $pins -scenes $name \
                -group_path_count [llength $pins] -endpoint_path_count 1] {
            set recovery [expr {min($recovery, [get_property $path slack])}]
            if {[get_property $path arrival] > $arrival} {
                set arrival [get_property $path arrival]
                set latest $path
            }
        }
        if {$latest eq ""} {
            error "reset: no recovery paths at $name"
        }
        set start ""
        foreach point [get_property $latest points] {
            if {[get_full_name [get_property $point pin]] eq $output} {
                set start [get_property $point arrival]
            }
        }
        if {$start eq ""} {
            error "reset: the latest reset path at $name does not start at $output"
        }
        set removal [get_property [lindex [find_timing_paths -path_delay min -through [get_pins $output] -to $pins \
            -scenes $name] 0] slack]
        puts [format "%s: %s core reset insertion %.3f ns to %s, recovery %.3f ns, removal %.3f ns" $stage $name \
            [expr {$arrival - $start}] [get_full_name [get_property $latest endpoint]] $recovery $removal]
    }
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts [format "%s: slowest edge at a core reset pin %.3f ns" $stage $slew]
}
