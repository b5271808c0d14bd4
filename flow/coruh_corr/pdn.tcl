# coruh_corr power grid: TopMetal2 across the die, TopMetal1 in the spine, VDD_TDC over the TDC

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_scan_swap.odb

set block [ord::get_db_block]
# A speed grade's partition module carries its size, such as corr_channel_p8.
set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# Supply nets
# VDD_TDC reaches the TDC alone and never joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
add_global_connection -net VDD_TDC -inst_pattern {.*} -pin_pattern {^VDD_TDC$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TDC

proc insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Central channel
set west_partition_x1 0
set east_partition_x0 1e12
foreach inst [insts_of $partition_master] {
    set box [$inst getBBox]
    if {[$box xMin] < [[$block getDieArea] dx] / 2} {
        set west_partition_x1 [expr {max($west_partition_x1, [$box xMax])}]
    } else {
        set east_partition_x0 [expr {min($east_partition_x0, [$box xMin])}]
    }
}
set channel_middle [microns [expr {($west_partition_x1 + $east_partition_x0) / 2}]]
set core_llx [microns [[$block getCoreArea] xMin]]
set core_lly [microns [[$block getCoreArea] yMin]]

# Core grid
# TopMetal1 straps come in VDD and VSS pairs 40 um apart, and one pair stands in the central
# channel, whose rows no other strap reaches and which ties the north, spine and south straps
# together. TopMetal2 straps cross the whole die.
set strap_width 3.0
set pair_spacing 10.0
set pair_west [expr {$channel_middle - $pair_spacing / 2 - $strap_width}]
set pair_offset [expr {fmod($pair_west + $strap_width / 2 - $core_llx, 40.0)}]
set top_pitch 40.0
set top_offset 10.0
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $pair_spacing -pitch 40.0 \
    -offset $pair_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch $top_pitch -offset $top_offset \
    -extend_to_boundary -nets {VDD VSS}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Code RAMs
define_pdn_grid -name code_ram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid code_ram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -nets {VDD VSS}
add_pdn_connect -grid code_ram -layers {Metal4 Metal5}
add_pdn_connect -grid code_ram -layers {Metal5 TopMetal1}

# Partitions, joined from TopMetal2 at their TopMetal1 pins
define_pdn_grid -name partition -macro -cells [list $partition_master] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# TDC
# Its VDD_TDC and VSS straps lie on the tracks of the digital VDD and VSS straps, so VSS can be
# joined across the ring below, and the digital VDD straps in these rows end east of the ring.
# The spine's TopMetal1 straps stay off the TDC, held back by an obstruction while the grid is
# built.
set tdc [lindex [insts_of tdc_4ch] 0]
set tdc_box [$tdc getBBox]
set tdc_cover [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [$tdc_box xMin] [$tdc_box yMin] [$tdc_box xMax] [$tdc_box yMax]]
set tdc_offset [expr {fmod($core_lly + $top_offset - [microns [$tdc_box yMin]] + 10 * $top_pitch, $top_pitch)}]
define_pdn_grid -name tdc -macro -cells {tdc_4ch} -grid_over_boundary -halo 10.0 -starts_with POWER
add_pdn_stripe -grid tdc -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch $top_pitch -offset $tdc_offset \
    -nets {VDD_TDC VSS}
add_pdn_connect -grid tdc -layers {TopMetal1 TopMetal2}

pdngen
odb::dbObstruction_destroy $tdc_cover

# TopMetal2 shapes of a supply net
proc top_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend straps $box
            }
        }
    }
    return $straps
}
set top_layer [$tech findLayer TopMetal2]
set die [$block getDieArea]

# VSS across the ring
# Each VSS strap over the TDC is extended east until it meets the digital VSS strap on its track.
set bridges 0
foreach strap [top_straps VSS] {
    if {[$strap xMax] > [$tdc_box xMax] || [$strap xMin] < [$tdc_box xMin]} {
        continue
    }
    set east ""
    foreach other [top_straps VSS] {
        if {[$other yMin] == [$strap yMin] && [$other xMin] > [$tdc_box xMax]
                && ($east eq "" || [$other xMin] < [$east xMin])} {
            set east $other
        }
    }
    if {$east eq ""} {
        error "no digital VSS strap east of the TDC at y [microns [$strap yMin]]"
    }
    odb::dbSBox_create [$strap getSWire] $top_layer [expr {[$strap xMax] - [$strap getDY]}] [$strap yMin] \
        [expr {[$east xMin] + [$strap getDY]}] [$strap yMax] STRIPE
    incr bridges
}

# Supply pins
# VDD and VSS are fed at both ends of every TopMetal2 strap that reaches the west and east edges.
# VDD_TDC straps run on to the west edge, where they get their own pins.
proc supply_pin {net_name signal_type x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType $signal_type
        $bterm setIoType INOUT
        $net setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer TopMetal2] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
}
set pin_length [expr {round(10.0 * $units)}]

# The grid's own pins at the strap ends (2 um long, one port a net) duplicate the squares below.
# With SUPPLY_PIN_SHAPES=one they are removed, so that each place holds one square, its own port.
if {[info exists ::env(SUPPLY_PIN_SHAPES)] && $::env(SUPPLY_PIN_SHAPES) eq "one"} {
    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        if {$bterm ne "NULL"} {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

foreach {net_name signal_type} {VDD POWER VSS GROUND} {
    foreach strap [top_straps $net_name] {
        if {[$strap xMin] == [$die xMin]} {
            supply_pin $net_name $signal_type [$die xMin] [$strap yMin] [expr {[$die xMin] + $pin_length}] [$strap yMax]
        }
        if {[$strap xMax] == [$die xMax]} {
            supply_pin $net_name $signal_type [expr {[$die xMax] - $pin_length}] [$strap yMin] [$die xMax] [$strap yMax]
        }
    }
}
foreach strap [top_straps VDD_TDC] {
    odb::dbSBox_create [$strap getSWire] $top_layer [$die xMin] [$strap yMin] [$strap xMin] [$strap yMax] STRIPE
    supply_pin VDD_TDC POWER [$die xMin] [$strap yMin] [expr {[$die xMin] + $pin_length}] [$strap yMax]
}
puts "pdn: $bridges VSS straps joined across the ring"

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
