# Scan flops and chains by odb, shared by both levels

# Swap every flop for its scan twin. The twin takes over the flop's place, name and nets, its
# scan enable goes to scan_en, and its scan data is tied low on the ground net until stitching.
proc scan_swap {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet $scan_enable]
    if {$enable eq "NULL"} {
        error "no net $scan_enable"
    }
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
        set ground [odb::dbNet_create $block VSS]
        $ground setSpecial
        $ground setSigType GROUND
    }
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $name -> q drive]} {
            continue
        }
        set twin [$db findMaster sg13g2_sdfrbp${q}_$drive]
        set inst_name [$inst getName]
        set new [odb::dbInst_create $block $twin "${inst_name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$new findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$new findITerm SCE] connect $enable
        [$new findITerm SCD] connect $ground
        if {[$inst isPlaced]} {
            $new setOrient [$inst getOrient]
            $new setLocation {*}[$inst getLocation]
            $new setPlacementStatus [$inst getPlacementStatus]
        }
        odb::dbInst_destroy $inst
        $new rename $inst_name
        incr count
    }
    return $count
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split flops into equal strips across x, west to east
proc scan_strips {flops count} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [inst_center $flop] 0] $flop]
    }
    set sorted [lsort -integer -index 0 $keyed]
    set strips {}
    set total [llength $sorted]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set strip {}
        foreach item [lrange $sorted $first $last] {
            lappend strip [lindex $item 1]
        }
        lappend strips $strip
    }
    return $strips
}

# Order a strip as a U that starts and ends at its south end: up its west half and down its east
# half, sweeping across in bands so that neighbours in the chain are neighbours on the die.
proc scan_order_u {flops {band 20000}} {
    set halves [scan_strips $flops 2]
    set order {}
    foreach half $halves direction {up down} {
        set keyed {}
        foreach flop $half {
            lassign [inst_center $flop] x y
            set row [expr {$y / $band}]
            set across [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $across $flop]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
        foreach item $keyed {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# Keep each synchronizer's first stage directly ahead of its second stage, so that the chain
# adds no other load to the first stage and never ends on it.
proc scan_keep_synchronizers {chains pattern} {
    set firsts {}
    foreach chain $chains {
        foreach flop $chain {
            if {![string match $pattern [$flop getName]]} {
                continue
            }
            # The first placement's repairs may have put buffers between the two stages.
            set nets [list [[$flop findITerm Q] getNet]]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                if {$net eq "NULL"} {
                    continue
                }
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} {
                        continue
                    }
                    set next [$sink getInst]
                    set master [[$next getMaster] getName]
                    if {[regexp {^sg13g2_(buf|dlygate)\w*$} $master]} {
                        foreach output [$next getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend nets [$output getNet]
                            }
                        }
                    } elseif {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* $master]
                            && [string match $pattern [$next getName]]} {
                        lappend firsts [list $flop $next]
                    }
                }
            }
        }
    }
    foreach pair $firsts {
        lassign $pair first second
        set result {}
        foreach chain $chains {
            set index [lsearch -exact $chain $second]
            if {$index >= 0} {
                set chain [lreplace $chain $index $index]
            }
            set index [lsearch -exact $chain $first]
            if {$index >= 0} {
                set chain [linsert $chain [expr {$index + 1}] $second]
            }
            lappend result $chain
        }
        set chains $result
    }
    return $chains
}

# Clock port that a flop's clock pin comes from, through buffers, inverters and clock gates
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Lockup latch between clock domains in a chain: it opens while the launching clock is low, so
# the next domain sees the data half a cycle after the launching edge.
proc scan_lockup {name clock_port near} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set high [odb::dbNet_create $block "${name}_reset_b"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$block findBTerm $clock_port] getNet]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}[$near getLocation]
        $inst setPlacementStatus PLACED
    }
    return $latch
}

# Wire one chain from a head net to an output port. Elements are {flop INST} (scan flop),
# {latch INST} (lockup latch) and {pass IN OUT} (a partition's scan input and output pins). The
# last net reaches the port through a buffer: the one that carried the RTL's tie-low, or a new one
# in place of a tie cell that drove the port.
proc scan_connect {head_net elements tail_port} {
    set block [ord::get_db_block]
    set net $head_net
    foreach element $elements {
        lassign $element kind first second
        switch $kind {
            flop {
                set input [$first findITerm SCD]
                set output [$first findITerm Q]
            }
            latch {
                set input [$first findITerm D]
                set output [$first findITerm Q]
            }
            pass {
                set input $first
                set output $second
                $output disconnect
            }
        }
        $input disconnect
        $input connect $net
        set net [$output getNet]
        if {$net eq "NULL"} {
            set name [string map {/ _ [ _ ] {}} "[[$output getInst] getName]_[[$output getMTerm] getName]_scan"]
            set net [odb::dbNet_create $block $name]
            $output connect $net
        }
    }
    set tail_net [$tail_port getNet]
    set driver ""
    foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        $driver disconnect
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set name [string map {[ _ ] {}} [$tail_port getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_tail_$name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tail_net
    set pin_box [$tail_port getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}
