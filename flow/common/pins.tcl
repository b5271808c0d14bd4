# Pin rows along one die edge

# Ports whose names match the patterns, in pattern order and by bit within each pattern
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                lappend group $name
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Spread pins evenly from begin to end (microns along the edge) on the given layers by turns, so
# that each layer keeps two tracks or more between its own pins.
proc place_pin_row {pins side begin end layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($end - $begin) / ($count - 1) : 0.0}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set pitch [expr {[[$tech findLayer $layer] getPitch] / 1000.0}]
        set along [expr {$begin + $index * $step}]
        set along [expr {round($along / $pitch) * $pitch}]
        if {$step * [llength $layers] < 2 * $pitch - 1e-6} {
            error [format "%d pins do not fit on %s from %.1f to %.1f um" $count $side $begin $end]
        }
        switch $side {
            south { set location [list $along [expr {[$die yMin] / 1000.0}]] }
            north { set location [list $along [expr {[$die yMax] / 1000.0}]] }
            west { set location [list [expr {[$die xMin] / 1000.0}] $along] }
            east { set location [list [expr {[$die xMax] / 1000.0}] $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
