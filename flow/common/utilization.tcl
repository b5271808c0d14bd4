# Utilization as the floorplan defines it: standard-cell area, fill excluded, over the core less
# the macro footprints and their halos

proc plan_utilization {{halo 10.0}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set margin [expr {round($halo * $units)}]
    set cells 0.0
    set blocked 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
            set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
            set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
            set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
            if {$x1 > $x0 && $y1 > $y0} {
                set blocked [expr {$blocked + ($x1 - $x0) * double($y1 - $y0)}]
            }
        } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
            set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set free [expr {[$core dx] * double([$core dy]) - $blocked}]
    return [list [expr {$cells / $free}] [expr {$cells / $units / $units}] [expr {$free / $units / $units}]]
}

# Standard-cell area of the netlist in um2 once every flop has its scan twin
proc scan_cell_area {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [$master getName] -> q drive]} {
            set master [[ord::get_db] findMaster sg13g2_sdfrbp${q}_$drive]
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
    }
    return $area
}
