# Floorplan and scan targets of a level, read from its DEF

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common kit.tcl]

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
    puts "check_floorplan: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# CHECK_STAGE floorplan judges a DEF from before placement and the power grid, routed a finished
# layout. At the top, PARTITION names the partitions' module (corr_channel by default).
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {[lsearch {corr_channel coruh_corr} $level] < 0 || [lsearch {floorplan placed routed} $stage] < 0} {
    result 0 arguments "CHECK_LEVEL '$level' or CHECK_STAGE '$stage' unknown"
    finish
}
if {[catch {
    kit_read_lefs
    read_def $::env(CHECK_DEF)
} message]} {
    result 0 read $message
    finish
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Sections
set sections [list rows [llength [$block getRows]] components [llength [$block getInsts]] \
    pins [llength [$block getBTerms]] nets [llength [$block getNets]]]
set missing {}
foreach {section count} $sections {
    if {$count == 0} {
        lappend missing $section
    }
}
result [expr {[llength $missing] == 0}] sections [expr {[llength $missing] ? "missing: $missing" : $sections}]
if {[llength $missing]} {
    finish
}

# Utilization: standard cells, fill excluded, over the core less macros and their 10 um halos
set core [$block getCoreArea]
set halo [expr {round(10.0 * $units)}]
set cells 0.0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
        set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
        set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
            set blocked [expr {$blocked + ($x1 - $x0) * double($y1 - $y0)}]
        }
    } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
        set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
}
set utilization [expr {$cells / ([$core dx] * double([$core dy]) - $blocked)}]
# The routed partition must round to the 52% target. A placed one lacks the tree and the repairs,
# which add about 3%, so it only gets a coarse window.
if {$level eq "corr_channel" && $stage ne "floorplan"} {
    lassign [dict get {placed {0.45 0.56} routed {0.515 0.525}} $stage] low high
    set low [expr {[info exists ::env(CHECK_UTIL_MIN)] ? $::env(CHECK_UTIL_MIN) : $low}]
    set high [expr {[info exists ::env(CHECK_UTIL_MAX)] ? $::env(CHECK_UTIL_MAX) : $high}]
    result [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%.1f%% (limits %.1f%% to %.1f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
    puts [format "SKIP utilization: %.1f%%, reported only at the top and at the floorplan" [expr {100 * $utilization}]]
}

# Macros
proc macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc check_orientation {name insts count split_y} {
    set wrong {}
    foreach inst $insts {
        set box [$inst getBBox]
        set north [expr {([$box yMin] + [$box yMax]) / 2 > $split_y}]
        set want [expr {$north ? "R0" : "MX"}]
        if {[$inst getOrient] ne $want || [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
            lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            lappend wrong "[$inst getName] off the manufacturing grid"
        }
    }
    set ok [expr {[llength $insts] == $count && [llength $wrong] == 0}]
    result $ok $name "[llength $insts] of $count placed, north R0 and south MX[expr {[llength $wrong] ? ": $wrong" : ""}]"
}
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
if {$level eq "corr_channel"} {
    check_orientation accumulator_rams [macros RM_IHPSG13_2P_*] 4 $middle_y
} else {
    check_orientation code_rams [macros RM_IHPSG13_1P_*] 2 $middle_y
    check_orientation partitions [macros $partition] 4 $middle_y
}

# Placement status
if {$stage eq "floorplan"} {
    puts "SKIP placed: the cells are placed later"
} else {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"
}

# Shapes of signal nets on a layer, as boxes
proc net_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                lappend boxes [list [[$step cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}
set routing_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# TDC keep-out ring
if {$level eq "coruh_corr"} {
    set tdc [macros tdc_4ch]
    if {[llength $tdc] != 1} {
        result 0 tdc_ring "expected one tdc_4ch, found [llength $tdc]"
    } else {
        set box [$tdc getBBox]
        set ring [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lassign $ring rx0 ry0 rx1 ry1
        set intruders {}
        foreach inst [$block getInsts] {
            if {$inst eq $tdc || [[$inst getMaster] isBlock]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] > $rx0 && [$cell xMin] < $rx1 && [$cell yMax] > $ry0 && [$cell yMin] < $ry1} {
                lappend intruders [$inst getName]
            }
        }
        set shapes 0
        foreach net [$block getNets] {
            foreach wire [$net getSWires] {
                foreach shape [$wire getWires] {
                    if {[$shape isVia]} {
                        continue
                    }
                    set layer [[$shape getTechLayer] getName]
                    if {[lsearch {Metal1 Metal2 Metal3 Metal4} $layer] >= 0 && [$shape xMax] > $rx0
                            && [$shape xMin] < $rx1 && [$shape yMax] > $ry0 && [$shape yMin] < $ry1} {
                        incr shapes
                    }
                }
            }
            foreach shape [net_boxes $net] {
                lassign $shape layer x0 y0 x1 y1
                if {[lsearch {Metal1 Metal2 Metal3 Metal4} $layer] >= 0 && $x1 > $rx0 && $x0 < $rx1 && $y1 > $ry0 && $y0 < $ry1} {
                    incr shapes
                }
            }
        }
        set blocked_layers {}
        foreach obstruction [$block getObstructions] {
            set obox [$obstruction getBBox]
            if {[$obox xMin] <= $rx0 && [$obox yMin] <= $ry0 && [$obox xMax] >= $rx1 && [$obox yMax] >= $ry1} {
                lappend blocked_layers [[$obox getTechLayer] getName]
            }
        }
        set unblocked {}
        foreach layer {Metal1 Metal2 Metal3 Metal4} {
            if {[lsearch $blocked_layers $layer] < 0} {
                lappend unblocked $layer
            }
        }
        set ok [expr {[llength $intruders] == 0 && $shapes == 0 && [llength $unblocked] == 0}]
        result $ok tdc_ring "[llength $intruders] cells and $shapes Metal1-Metal4 shapes inside, routing blockage missing on: [expr {[llength $unblocked] ? $unblocked : "none"}]"
    }
}

# TDC supply
# VDD_TDC feeds the TDC alone, and none of its shapes touches a VDD shape on the same layer.
proc supply_boxes {net_name} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return $boxes
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
if {$level eq "coruh_corr" && $stage eq "floorplan"} {
    puts "SKIP tdc_supply: the power grid comes after the floorplan"
} elseif {$level eq "coruh_corr"} {
    set tdc_net [$block findNet VDD_TDC]
    set others {}
    set touching 0
    if {$tdc_net ne "NULL"} {
        foreach iterm [$tdc_net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "tdc_4ch"} {
                lappend others [[$iterm getInst] getName]
            }
        }
        set digital [supply_boxes VDD]
        foreach box [supply_boxes VDD_TDC] {
            lassign $box layer x0 y0 x1 y1
            foreach other $digital {
                lassign $other other_layer ox0 oy0 ox1 oy1
                if {$layer eq $other_layer && $x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
                    incr touching
                }
            }
        }
    }
    set feeds [expr {$tdc_net eq "NULL" ? 0 : [llength [$tdc_net getITerms]] - [llength $others]}]
    result [expr {$feeds > 0 && [llength $others] == 0 && $touching == 0}] tdc_supply \
        "VDD_TDC reaches $feeds TDC pins and [llength $others] other cells, $touching shapes touch VDD"
}

# Pin sides
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    set nearest ""
    foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $side
        }
    }
    return $best
}
proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}
set wrong_side {}
set wrong_layer {}
set unplaced_pins {}
if {$level eq "corr_channel"} {
    set south_rams {}
    foreach inst [macros RM_IHPSG13_2P_*] {
        if {[[$inst getBBox] yMin] < $middle_y} {
            lappend south_rams [list [[$inst getBBox] xMin] $inst]
        }
    }
    set south_rams [lmap item [lsort -integer -index 0 $south_rams] {lindex $item 1}]
    set door_west [[[lindex $south_rams 0] getBBox] xMax]
    set door_east [[[lindex $south_rams end] getBBox] xMin]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced_pins $name
        continue
    }
    set signal [expr {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"}]
    set side [side_of $bterm]
    set layers [pin_layers $bterm]
    if {$level eq "corr_channel"} {
        if {!$signal} {
            if {$layers ne "TopMetal1"} {
                lappend wrong_layer "$name $layers"
            }
            continue
        }
        set box [$bterm getBBox]
        if {$side ne "south" || [$box xMin] < $door_west || [$box xMax] > $door_east} {
            lappend wrong_side "$name $side"
        }
        foreach layer $layers {
            if {$layer ne "Metal2" && $layer ne "Metal4"} {
                lappend wrong_layer "$name $layer"
            }
        }
    } else {
        switch -glob -- $name {
            clk - rst_n - spad_hit* - strobe_* - VDD_TDC { set want west }
            echo_* { set want east }
            reg_* { set want north }
            scan_* { set want south }
            VDD - VSS { set want "" }
            default { set want unknown }
        }
        if {$want ne "" && $side ne $want} {
            lappend wrong_side "$name $side"
        }
        if {$name eq "VDD_TDC" && $layers ne "TopMetal2"} {
            lappend wrong_layer "$name $layers"
        }
    }
}
result [expr {[llength $unplaced_pins] == 0}] pins_placed "[llength $unplaced_pins] without a shape [lrange $unplaced_pins 0 9]"
result [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] off their side [lrange $wrong_side 0 9]"
result [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 9]"

# Routing layers of signal nets
set top_layer [expr {$level eq "corr_channel" ? "Metal5" : "TopMetal1"}]
set top_index [lsearch $routing_order $top_layer]
set above 0
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set boxes [net_boxes $net]
    if {[llength $boxes]} {
        incr routed
    }
    foreach shape $boxes {
        if {[lsearch $routing_order [lindex $shape 0]] > $top_index} {
            incr above
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        foreach layer [pin_layers $bterm] {
            if {[lsearch $routing_order $layer] > $top_index} {
                incr above
            }
        }
    }
}
result [expr {$above == 0}] routing_layers "$above signal nets or pins above $top_layer, $routed nets routed"

# Scan chains
# Each chain is traced from its scan_in port through buffers, scan flops and partition passes to
# its scan_out port.
proc is_scan_flop {inst} {
    return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}
# Hold repair puts delay cells on the shift paths, so they pass a chain on like buffers.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]
}
proc first_sync_stage {inst} {
    if {![string match *sync* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach sink [$net getITerms] {
        set other [$sink getInst]
        if {[[$sink getMTerm] getName] eq "D" && [is_scan_flop $other] && [string match *sync* [$other getName]]} {
            return 1
        }
    }
    return 0
}
# Chain elements that a net reaches through repeaters: scan inputs, lockup latches, partition
# scan inputs and ports
proc chain_next {net} {
    global partition
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_dll* [[$inst getMaster] getName]] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] getName] eq $partition && [string match scan_in* $pin]} {
                lappend found [list partition $iterm]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
if {$stage eq "floorplan"} {
    puts "SKIP scan_chains: not judged at the floorplan, chains are stitched in placement"
} else {
    set expected [expr {$level eq "corr_channel" ? 4 : 8}]
    set expected_passes [expr {$level eq "corr_channel" ? 0 : 2}]
    set chained {}
    set problems {}
    set lengths {}
    for {set k 0} {$k < $expected} {incr k} {
        set head [$block findBTerm "scan_in\[$k\]"]
        if {$head eq "NULL" || [$head getNet] eq "NULL"} {
            lappend problems "scan_in\[$k\] missing"
            continue
        }
        set net [$head getNet]
        set flops 0
        set passes 0
        set last ""
        set ended ""
        while {1} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                lappend problems "chain $k breaks after $flops flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set ended [$object getName]
                break
            } elseif {$kind eq "flop"} {
                if {[dict exists $chained $object]} {
                    lappend problems "chain $k loops at [$object getName]"
                    break
                }
                dict set chained $object $k
                incr flops
                set last $object
                set net [[$object findITerm Q] getNet]
            } elseif {$kind eq "latch"} {
                set net [[$object findITerm Q] getNet]
            } else {
                incr passes
                set pin [[$object getMTerm] getName]
                set out [[$object getInst] findITerm [string map {scan_in scan_out} $pin]]
                set net [$out getNet]
                set last ""
            }
            if {$net eq "NULL"} {
                lappend problems "chain $k ends open after $flops flops"
                break
            }
        }
        if {$ended ne "" && $ended ne "scan_out\[$k\]"} {
            lappend problems "chain $k ends at $ended"
        }
        if {$passes != $expected_passes} {
            lappend problems "chain $k passes $passes partition chains"
        }
        if {$last ne "" && [first_sync_stage $last]} {
            lappend problems "chain $k ends on the first synchronizer stage [$last getName]"
        }
        lappend lengths $flops
    }
    set loose 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && ![dict exists $chained $inst]} {
            incr loose
        }
    }
    if {$loose} {
        lappend problems "$loose scan flops in no chain"
    }
    result [expr {[llength $problems] == 0}] scan_chains "$expected chains of $lengths flops[expr {[llength $problems] ? ": [lrange $problems 0 5]" : ""}]"
}

finish
