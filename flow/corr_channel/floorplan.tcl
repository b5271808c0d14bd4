# corr_channel floorplan: accumulator RAMs in the corners, doorway in the middle of the south edge

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

kit_read_lefs
kit_read_libs slow
read_verilog $::env(NETLIST)
# A speed grade's partition module carries its size, such as corr_channel_p8.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "corr_channel"}]
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Accumulator RAMs
set rams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        lappend rams $inst
    }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
if {[llength $rams] != 4} {
    error "expected four accumulator RAMs, found [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($units)}]
set ram_height [expr {[$ram_master getHeight] / double($units)}]
set halo 10.0

# Outline from the netlist
# The core is two RAMs and the doorway wide, 2 x 702.83 + 250 = 1,656 um, which leaves 230 um
# between the south RAMs' halos for the 256 doorway pins. A narrower partition is taller, and that
# sets the top's spine: at this width the die of four partitions and the spine is 1.5:1 with a
# spine of 573 um. The height gives 52% utilization once the flops have their scan twins and the
# tree and repair have added their share. That share was 12% in the routed partition at eight
# photons and 12.2% at five (run record "Release 1.0", commit 2109335).
set cell_area [scan_cell_area]
set doorway [expr {[info exists ::env(CHANNEL_DOORWAY)] ? $::env(CHANNEL_DOORWAY) : 250.0}]
set utilization [expr {[info exists ::env(CHANNEL_UTILIZATION)] ? $::env(CHANNEL_UTILIZATION) : 0.52}]
set growth [expr {[info exists ::env(CHANNEL_GROWTH)] ? $::env(CHANNEL_GROWTH) : 1.12}]
set ram_area [expr {4 * ($ram_width + $halo) * ($ram_height + $halo)}]

# Spare cells (SPARE_PITCH) count in the utilization, one group a pitch square of the core.
set spare_share 0.0
if {[info exists ::env(SPARE_PITCH)]} {
    source [file join [file dirname [info script]] .. common spares.tcl]
    set spare_share [expr {[spare_group_area] / ($::env(SPARE_PITCH) * $::env(SPARE_PITCH))}]
    puts [format "floorplan: spare cells take %.2f%% of the free area" [expr {100 * $spare_share}]]
}
set free_area [expr {$cell_area * $growth / ($utilization - $spare_share)}]

# A speed grade that keeps release 1.2's spine (CHANNEL_DIE_SPINE) widens the doorway instead,
# until four partitions and that spine make a die of the top's aspect (CHANNEL_DIE_ASPECT). The
# top adds 40 um between the partition pairs and margins of 20.16 um (west and east) and 18.9 um
# (south and north), and each partition 3.84 um and 7.56 um of its own. A core of w x h = A then
# gives a die of 2w + 88.0 by 2h + 52.92 + spine, which has the aspect a where
# 2w^2 - (a (52.92 + spine) - 88.0) w - 2aA = 0.
if {[info exists ::env(CHANNEL_DIE_ASPECT)]} {
    set aspect $::env(CHANNEL_DIE_ASPECT)
    set spine $::env(CHANNEL_DIE_SPINE)
    set area [expr {$free_area + $ram_area}]
    set b [expr {$aspect * (2 * 7.56 + 2 * 18.9 + $spine) - (2 * 3.84 + 40.0 + 2 * 20.16)}]
    set width [expr {($b + sqrt($b * $b + 8 * 2 * $aspect * $area)) / 4}]
    set doorway [expr {$width - 2 * $ram_width}]
    puts [format "floorplan: doorway %.1f um for a %.2f:1 die with a %.1f um spine" $doorway $aspect $spine]
}
set core_width [expr {2 * $ram_width + $doorway}]
set core_height [expr {($free_area + $ram_area) / $core_width}]
if {[info exists ::env(CHANNEL_CORE_HEIGHT)]} {
    set core_height $::env(CHANNEL_CORE_HEIGHT)
}

# A release whose outline is frozen keeps its die (CHANNEL_DIE_WIDTH and CHANNEL_DIE_HEIGHT)
# whatever its cell area, with the margins below
if {[info exists ::env(CHANNEL_DIE_WIDTH)]} {
    lassign [kit_site] site_width row_height
    set core_width [expr {$::env(CHANNEL_DIE_WIDTH) - 8 * $site_width - 0.001}]
    set core_height [expr {$::env(CHANNEL_DIE_HEIGHT) - 2 * $row_height - 0.001}]
    set doorway [expr {$core_width - 2 * $ram_width}]
    puts [format "floorplan: die %.2f x %.2f um kept" $::env(CHANNEL_DIE_WIDTH) $::env(CHANNEL_DIE_HEIGHT)]
}
puts [format "floorplan: cell area %.0f um2 with scan, core %.1f x %.1f um" $cell_area $core_width $core_height]

# Rows
# The core margins are whole sites and rows, so the die origin, the rows and the tracks share one
# grid.
lassign [kit_site] site_width row_height
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set core_urx [expr {$margin_x + $sites * $site_width}]
set core_ury [expr {$margin_y + $rows * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_urx $core_ury]
kit_tracks

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($units)}]
set core_lly [expr {[$core yMin] / double($units)}]
set core_urx [expr {[$core xMax] / double($units)}]
set core_ury [expr {[$core yMax] / double($units)}]

# RAM corners
# North RAMs are R0 with their pins facing down, south RAMs MX with their pins facing up. Origins
# sit on the site and row grid, so the rows that cut_rows leaves line up with the macro edges.
set west_x $core_llx
set east_x [snap [expr {$core_urx - $ram_width}] $core_llx $site_width]
set south_y $core_lly
set north_y [snap [expr {$core_ury - $ram_height}] $core_lly $row_height]
set corners [list \
    [list $west_x $north_y R0] [list $east_x $north_y R0] \
    [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach inst $rams corner $corners {
    lassign $corner x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Doorway pins, west to east in the order of the data flow
set pins [ports_matching {
    code_valid code_slot* code_half code_fraction* code_chips*
    sweep_*
    peak_threshold* peak_min_lag* readback_*
    peak_valid peak_rank peak_found peak_saturated peak_lag* peak_center* peak_left* peak_right*
    clk rst_n scan_en scan_in* scan_out*
}]
set all_ports [llength [$block getBTerms]]
if {[llength $pins] != $all_ports} {
    error "doorway order covers [llength $pins] of $all_ports ports"
}

set door_west [expr {$west_x + $ram_width + $halo + 6.0}]
set door_east [expr {$east_x - $halo - 6.0}]
# A wider doorway can keep its pins in a row of CHANNEL_PIN_SPAN um from its west end, so that at
# the top the west partitions' pins stay clear of the code RAMs.
if {[info exists ::env(CHANNEL_PIN_SPAN)]} {
    set door_east [expr {$door_west + $::env(CHANNEL_PIN_SPAN)}]
}
place_pin_row $pins south $door_west $door_east {Metal2 Metal4}
puts [format "floorplan: %d pins from x %.1f to %.1f um" [llength $pins] $door_west $door_east]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
