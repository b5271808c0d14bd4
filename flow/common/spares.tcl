# Spare cells for metal-only changes, shared by both levels

# Cells of one spare group, west to east. The flop comes last, so that its tie cell can sit
# beside it. The group's tie-high cell drives nothing and is there for a change that needs a 1.
set spare_gates {
    inv sg13g2_inv_2
    buf sg13g2_buf_2
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    and2 sg13g2_and2_1
    or2 sg13g2_or2_1
    a21oi sg13g2_a21oi_1
    mux2 sg13g2_mux2_1
}
set spare_flop sg13g2_dfrbp_1
# The kit's Liberty limits every net to a fanout of 8, tie nets too.
set spare_tie_fanout 8

# Boxes, in database units, that no spare may overlap: placement blockages (soft ones too, since
# the channels between partitions take only buffers) and regions that hold a group of their own
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Lower left corner of a free place for a group of the given width near a point, or an empty
# list. Rows are tried by their distance from the point, and the group may slide along a row
# segment by up to a quarter pitch. Rows are cut at every macro and its halo, so a group that
# lies within one row segment is clear of the macros.
proc spare_site {x y width reach keepouts} {
    set block [ord::get_db_block]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance <= $reach} {
            lappend candidates [list $distance [$box yMin] $row]
        }
    }
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
        set row [lindex $candidate 2]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set origin [$box xMin]
        set x0 [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
        set x0 [expr {max($x0, [$box xMin])}]
        set x0 [expr {min($x0, [$box xMax] - $width)}]
        set x0 [expr {$origin + (($x0 - $origin) / $site_width) * $site_width}]
        if {$x0 < [$box xMin] || $x0 + $width > [$box xMax] || abs($x0 + $width / 2 - $x) > $reach} {
            continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        set clear 1
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$x0 < $kx1 && $x0 + $width > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $x0 $y0 [$row getOrient]]
        }
    }
    return {}
}

# Cells of one group, the number of its tie-low cells, its width and the gap between neighbours,
# all in database units
proc spare_layout {} {
    global spare_gates spare_flop spare_tie_fanout
    set db [ord::get_db]
    set block [ord::get_db_block]
    # Two free sites between neighbours meet the top's placement padding of one site a side.
    set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]

    set members {}
    foreach {kind master} $spare_gates {
        lappend members $kind [$db findMaster $master]
    }
    lappend members flop [$db findMaster $spare_flop]
    set tie [$db findMaster sg13g2_tielo]
    set high [$db findMaster sg13g2_tiehi]
    set inputs 0
    foreach {kind master} $members {
        if {$master eq "NULL"} {
            error "spare_cells: a cell of the group is not in the libraries"
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set width 0
    foreach {kind master} $members {
        incr width [expr {[$master getWidth] + $gap}]
    }
    incr width [expr {$ties * ([$tie getWidth] + $gap) + [$high getWidth] + $gap}]
    return [list $members $ties $width $gap]
}

# One group at a place, listed to the open channel; returns its cells. Each group holds the gates
# of spare_gates, one reset flop and a tie-high cell, with every input on a tie-low cell of the
# group and every output open. The flop is held in reset with its clock low. The cells are placed
# FIRM (FIXED in DEF) with two free sites between neighbours, so the placer works round them,
# detailed placement leaves them where they are, and the utilization counts them.
proc spare_group {prefix x0 y0 orient layout channel} {
    global spare_tie_fanout
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign $layout members ties width gap
    set tie [$db findMaster sg13g2_tielo]
    set high [$db findMaster sg13g2_tiehi]

    # Tie cells, each serving up to spare_tie_fanout inputs
    set nets {}
    set cells {}
    for {set k 0} {$k < $ties} {incr k} {
        set tie_inst [odb::dbInst_create $block $tie "${prefix}_tielo$k"]
        set net [odb::dbNet_create $block "${prefix}_low$k"]
        [$tie_inst findITerm L_LO] connect $net
        lappend nets $net
        lappend cells $tie_inst
    }
    set used 0
    foreach {kind master} $members {
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                $iterm connect [lindex $nets [expr {$used / $spare_tie_fanout}]]
                incr used
            }
        }
        lappend cells $inst
    }
    # Ties go between the gates and the flop, next to the pins they serve.
    set spare_high [odb::dbInst_create $block $high "${prefix}_tiehi"]
    set cells [list {*}[lrange $cells $ties end-1] {*}[lrange $cells 0 [expr {$ties - 1}]] $spare_high \
        [lindex $cells end]]

    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus FIRM
        puts $channel [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]
        incr x0 [expr {[[$inst getMaster] getWidth] + $gap}]
    }
    return $cells
}

# Add spare groups on a grid of the given pitch (um) over the core, one at each grid point that
# has room, and write their listing (name, cell, x and y of the lower left corner in um) to a
# TSV file. Returns the number of cells added.
proc spare_cells {pitch listing} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set layout [spare_layout]
    lassign $layout members ties width gap

    # Grid
    set step [expr {round($pitch * $units)}]
    if {$step < 2 * $width} {
        error "spare_cells: a pitch of $pitch um is under twice a group's width"
    }
    set columns [expr {max(1, round([$core dx] / double($step)))}]
    set lines [expr {max(1, round([$core dy] / double($step)))}]
    set reach [expr {$step / 4}]
    set keepouts [spare_keepouts]

    set channel [open $listing w]
    puts $channel "name\tcell\tx_um\ty_um"
    set added 0
    set groups 0
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / double($columns))}]
            set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / double($lines))}]
            set place [spare_site $x $y $width $reach $keepouts]
            if {![llength $place]} {
                continue
            }
            lassign $place x0 y0 orient
            set cells [spare_group [format "spare_x%02d_y%02d" $i $j] $x0 $y0 $orient $layout $channel]
            incr added [llength $cells]
            incr groups
        }
    }
    close $channel
    global_connect
    puts "spares: $groups groups of [expr {[llength $members] / 2}] cells and [expr {$ties + 1}] tie cells on a $pitch um grid\
        ($columns x $lines points), $added cells, listed in $listing"
    return $added
}

# Spare groups inside each named region, on a grid of the given pitch (um) over the region's box,
# as members of the region's group, so that the cells held there have spares of their own. Each
# grid point takes the free row segment nearest it, clear of the blockages and of every other
# region. The groups are added to the listing.
proc spare_cells_in_regions {names pitch listing} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layout [spare_layout]
    lassign $layout members ties width gap
    set step [expr {round($pitch * $units)}]
    set channel [open $listing a]
    set added 0
    foreach name $names {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            error "spare_cells_in_regions: no region $name"
        }
        set box [lindex [$region getBoundaries] 0]
        set keepouts {}
        foreach keepout [spare_keepouts] {
            lassign $keepout x0 y0 x1 y1
            if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} {
                continue
            }
            lappend keepouts $keepout
        }
        set columns [expr {max(1, round([$box dx] / double($step)))}]
        set lines [expr {max(1, round([$box dy] / double($step)))}]
        set reach [expr {min($step, [$box dx] / $columns, [$box dy] / $lines) / 4}]
        set group [$block findGroup $name]
        set groups 0
        for {set j 0} {$j < $lines} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                set x [expr {[$box xMin] + round(($i + 0.5) * [$box dx] / double($columns))}]
                set y [expr {[$box yMin] + round(($j + 0.5) * [$box dy] / double($lines))}]
                set place [spare_site $x $y $width $reach $keepouts]
                if {![llength $place]} {
                    continue
                }
                lassign $place x0 y0 orient
                if {$x0 < [$box xMin] || $x0 + $width > [$box xMax] || $y0 < [$box yMin] || $y0 > [$box yMax]} {
                    continue
                }
                set prefix [format "spare_%s_x%02d_y%02d" [regsub {^u_} $name {}] $i $j]
                foreach inst [spare_group $prefix $x0 $y0 $orient $layout $channel] {
                    $group addInst $inst
                    incr added
                }
                incr groups
            }
        }
        if {$groups == 0} {
            error "spare_cells_in_regions: no room for a group in $name"
        }
        puts "spares: $groups groups in region $name on a $pitch um grid ($columns x $lines points)"
    }
    close $channel
    global_connect
    return $added
}

# Cell area of one spare group in um2, for sizing a floorplan that will hold them
proc spare_group_area {} {
    global spare_gates spare_flop spare_tie_fanout
    set db [ord::get_db]
    set masters [list $spare_flop sg13g2_tiehi]
    foreach {kind master} $spare_gates {
        lappend masters $master
    }
    set area 0.0
    set inputs 0
    foreach name $masters {
        set master [$db findMaster $name]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                incr inputs
            }
        }
    }
    set tie [$db findMaster sg13g2_tielo]
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set area [expr {$area + $ties * [$tie getWidth] * double([$tie getHeight])}]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $units / $units}]
}
