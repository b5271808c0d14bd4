# Targets of the routed top that sign-off does not judge: the TDC keep-out ring, the TDC supply
# and its static drop, and the channels between the partitions

# CHECK_DEF is the routed top, EXTRA_LEFS the TDC and partition abstracts, and PARTITION the
# partition's module (corr_channel by default).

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
    puts "check_top_layout: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

set ring_width 10.0
set channel_limit 40.0
set tdc_voltage 1.2
set tdc_current 0.008
set drop_limit 0.02

if {[catch {
    kit_read_lefs
    kit_read_libs slow
    read_def $::env(CHECK_DEF)
} message]} {
    result 0 read $message
    finish
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 >= $bx0 && $ax0 <= $bx1 && $ay1 >= $by0 && $ay0 <= $by1}]
}

# Metal layers of a via, which is taken to cover its whole outline on both
proc via_layers {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    if {$via eq "NULL"} {
        return {}
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set tdc [instances_of tdc_4ch]
set partitions [instances_of [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]]
# A placed DEF has its power grid but no signal wires, and must not pass for a routed one.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {[llength $tdc] != 1 || [llength $partitions] != 4 || $routed == 0} {
    result 0 sections "[llength $tdc] TDC, [llength $partitions] partitions, $routed signal nets routed"
    finish
}

# TDC keep-out ring
# Inside the ring and over the TDC, no cell of the top and no shape of the top on Metal1 to
# Metal4: wires and vias of signal nets, special wires and their vias, and pins.
set box [$tdc getBBox]
set margin [expr {round($ring_width * $units)}]
set ring [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
set low_layers {Metal1 Metal2 Metal3 Metal4}
set cells {}
foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {$inst ne $tdc && [overlaps [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $ring]} {
        lappend cells [$inst getName]
    }
}
set shapes {}
proc note_box {net layer box} {
    global low_layers ring shapes
    if {[lsearch $low_layers $layer] >= 0 && [overlaps $box $ring]} {
        lappend shapes "[$net getName] $layer"
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                set outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    foreach layer [via_layers $shape] {
                        note_box $net $layer $outline
                    }
                } else {
                    note_box $net [[$step cget -layer] getName] $outline
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach layer [via_layers $sbox] {
                    note_box $net $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            } else {
                note_box $net [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            note_box [$bterm getNet] [[$pin_box getTechLayer] getName] \
                [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        }
    }
}
result [expr {[llength $cells] == 0 && [llength $shapes] == 0}] tdc_ring \
    "[llength $cells] cells [lrange $cells 0 4] and [llength $shapes] Metal1-Metal4 shapes [lrange [lsort -unique $shapes] 0 4] within $ring_width um of the TDC"

# TDC supply
# VDD_TDC reaches the TDC's supply pin alone, and none of its shapes touches a VDD shape on the
# same layer.
proc supply_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach layer [via_layers $sbox] {
                    lappend boxes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            } else {
                lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}
set tdc_net [$block findNet VDD_TDC]
set digital [$block findNet VDD]
if {$tdc_net eq "NULL" || $digital eq "NULL"} {
    result 0 tdc_supply "no VDD_TDC or no VDD net"
    finish
}
set others {}
set feeds 0
foreach iterm [$tdc_net getITerms] {
    if {[$iterm getInst] eq $tdc} {
        incr feeds
    } else {
        lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set touching 0
set digital_boxes [supply_boxes $digital]
set tdc_boxes [supply_boxes $tdc_net]
foreach tdc_box $tdc_boxes {
    set layer [lindex $tdc_box 0]
    foreach other $digital_boxes {
        if {[lindex $other 0] eq $layer && [touches [lrange $other 1 end] [lrange $tdc_box 1 end]]} {
            incr touching
        }
    }
}
set pins 0
foreach bterm [$tdc_net getBTerms] {
    incr pins [llength [$bterm getBPins]]
}
result [expr {$feeds > 0 && [llength $others] == 0 && $touching == 0 && $pins > 0 && [llength $tdc_boxes] > 0}] tdc_supply \
    "VDD_TDC has $pins pins, [llength $tdc_boxes] shapes and reaches $feeds TDC pins and [llength $others] other pins [lrange $others 0 4]; $touching of its shapes touch VDD"

# TDC supply drop
# The TDC draws its data sheet's current from its own supply pins on the west edge.
if {[catch {
    set_pdnsim_net_voltage -net VDD_TDC -voltage $tdc_voltage
    set_pdnsim_inst_power -inst [$tdc getName] -power [expr {$tdc_voltage * $tdc_current}]
    with_output_to_variable report [list analyze_power_grid -net VDD_TDC]
} message]} {
    result 0 tdc_drop $message
    finish
}
puts $report
if {[regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)} $report -> drop] && [regexp {Total power\s*:\s*([-0-9.eE+]+)} $report -> power]} {
    set share [expr {$drop / $tdc_voltage}]
    result [expr {$share <= $drop_limit && $power > 0}] tdc_drop [format "%.2f mV, %.3f%% of %.1f V at %.1f mW (limit %.0f%%)" \
        [expr {1000 * $drop}] [expr {100 * $share}] $tdc_voltage [expr {1000 * $power}] [expr {100 * $drop_limit}]]
} else {
    result 0 tdc_drop "no drop in the report"
}

# Channels
# Partitions side by side in a row face each other across a plain channel, one in each of the two
# rows. The spine between the rows holds the top's logic and is reported only.
set widths {}
set wide {}
set spines {}
foreach first $partitions {
    foreach second $partitions {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] <= [$b xMin] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
            set width [expr {([$b xMin] - [$a xMax]) / $units}]
            lappend widths [format "%s-%s %.2f" [$first getName] [$second getName] $width]
            if {$width > $channel_limit} {
                lappend wide [lindex $widths end]
            }
        } elseif {[$a yMax] <= [$b yMin] && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax]} {
            lappend spines [format "%s-%s %.2f" [$first getName] [$second getName] [expr {([$b yMin] - [$a yMax]) / $units}]]
        }
    }
}
puts "spine between partitions: [join $spines {, }] um"
result [expr {[llength $widths] == [llength $partitions] / 2 && [llength $wide] == 0}] channels \
    "[llength $widths] plain channels ([join $widths {, }] um), [llength $wide] over $channel_limit um"

finish
