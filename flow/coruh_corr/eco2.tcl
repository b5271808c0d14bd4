# coruh_corr ECO 2 on release 1.3's routed top: counter reads that clear, from spare cells alone

# The cut table (scripts/eco2_cuts.py, traced from release 1.3's netlist) names the spare of each
# new gate, its pins, and the existing inputs that move to a new net. We take each spare off its tie
# cells, wire it, and route only the nets whose pins changed. No cell is added, moved, removed or
# resized, and the fill stays as it is.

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

foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $start_dir/extract/parasitics/$name.spef
}
report_stage_timing "eco2: release 1.3"

# Objects by the names that the netlist gives, without the DEF's escapes
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}

proc instance {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "eco2: no cell $name"
    }
    return [dict get $instances $name]
}

# A net of the table: an existing one, or new:NAME, made once as eco2_NAME
proc table_net {name} {
    global nets block
    if {[string match new:* $name]} {
        set name eco2_[string range $name 4 end]
        if {![dict exists $nets $name]} {
            dict set nets $name [odb::dbNet_create $block $name]
        }
    } elseif {![dict exists $nets $name]} {
        error "eco2: no net $name"
    }
    return [dict get $nets $name]
}

set table [open $::env(CUT_TABLE)]
set rows {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lappend rows [split $line \t]
}
close $table

# Cells as they stand, to show afterwards that none moved
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Incremental global routing from release 1.3's, with the settings of its global route
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental

set touched {}
# The reset tree's nets are dont-touch so that repair leaves them alone; a spare joins one with the
# mark lifted for the connection only.
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} {
        $net setDoNotTouch 0
    }
    $iterm connect $net
    if {$held} {
        $net setDoNotTouch 1
        puts "eco2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins the dont-touch net [$net getName]"
    }
}

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

# Spares: every input leaves its tie cell, and every pin of the table is connected
set map [open $build_dir/eco2_cells.tsv w]
puts $map "spare\trole\tcell\tx_um\ty_um"
set units [$block getDbUnitsPerMicron]
foreach row $rows {
    lassign $row kind first second third
    if {$kind ne "cell"} {
        continue
    }
    set inst [instance $second]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set tie [$iterm getNet]
            if {$tie eq "NULL"} {
                error "eco2: spare $second/[[$iterm getMTerm] getName] is not tied"
            }
            set driver [[$tie getFirstOutput] getInst]
            if {[[$driver getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
                error "eco2: spare $second is in use: [[$iterm getMTerm] getName] is on [$tie getName]"
            }
            touch $tie
            $iterm disconnect
        }
    }
    lassign [$inst getLocation] x y
    puts $map [format "%s\t%s\t%s\t%.2f\t%.2f" $second $first [[$inst getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
close $map

foreach row $rows {
    lassign $row kind first second third
    switch $kind {
        cell {}
        pin {
            set iterm [[instance $first] findITerm $second]
            set net [table_net $third]
            if {[$iterm getNet] ne "NULL"} {
                error "eco2: $first/$second is still on [[$iterm getNet] getName]"
            }
            join_net $iterm $net
            touch $net
        }
        move {
            set iterm [[instance $first] findITerm $second]
            touch [$iterm getNet]
            $iterm disconnect
            set net [table_net $third]
            join_net $iterm $net
            touch $net
        }
        default {
            error "eco2: unread row $row"
        }
    }
}

# The flop's clock must come from the tree's buffers alone, so that it loads on every CONTROL write
foreach row $rows {
    lassign $row kind first second third
    if {$kind eq "pin" && $second eq "CLK"} {
        set net [table_net $third]
        set sinks [llength [$net getITerms]]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set cell [[[$driver getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
                error "eco2: the leaf of $first is behind $cell [[$driver getInst] getName]"
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[llength [$net getBTerms]] != 1} {
            error "eco2: the clock of $first does not come from a port"
        }
        puts "eco2: $first on $third, an ungated leaf of [[lindex [$net getBTerms] 0] getName] with [expr {$sinks - 1}] pins besides its driver"
    }
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco2: cell $name was added"
    }
    if {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        incr moved
        puts "eco2: changed $name"
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
    error "eco2: $moved cells moved or resized, [expr {[dict size $before] - [llength [$block getInsts]]}] removed"
}

# Routing of the touched nets alone
set channel [open $build_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $channel
puts "eco2: [dict size $touched] nets routed again, listed in touched_nets.txt"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $build_dir/eco2_drc.rpt -verbose 1
global_connect
check_placement -verbose
check_antennas

# Timing on the router's own extraction of the changed layout, with the paths through the new nets
# and the fast-corner hold of the flop's leaf
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/eco2.spef
read_spef $build_dir/eco2.spef
report_stage_timing "eco2: after"
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -through [get_nets eco2_*] -format full_clock_expanded -digits 3
    report_checks -path_delay min -scenes [$scene name] -through [get_nets eco2_*] -format full_clock_expanded -digits 3
}
foreach row $rows {
    lassign $row kind first second third
    if {$kind eq "pin" && $second eq "CLK"} {
        set sinks {}
        foreach iterm [[table_net $third] getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            }
        }
        foreach scene [sta::scenes] {
            report_checks -path_delay min -scenes [$scene name] -to [get_cells -of_objects $sinks] -group_path_count 8 \
                -format end -digits 3
            report_checks -path_delay min -scenes [$scene name] -from [get_cells -of_objects $sinks] -group_path_count 8 \
                -format end -digits 3
        }
    }
}
# Recovery and removal at the flop's reset branch, whose other loads the new one slows a little
foreach row $rows {
    lassign $row kind first second third
    if {$kind eq "pin" && $second eq "RESET_B"} {
        foreach scene [sta::scenes] {
            foreach side {max min} {
                report_checks -path_delay $side -scenes [$scene name] -through [get_nets $third] -group_path_count 8 \
                    -format end -digits 3
            }
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco2: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"
drt::check_drc -output_file $build_dir/final_drc.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
