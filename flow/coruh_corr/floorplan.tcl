# coruh_corr floorplan: four partitions around a west-to-east spine

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]
source [file join [file dirname [info script]] .. common utilization.tcl]

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

kit_read_lefs
kit_read_libs slow
read_verilog $::env(NETLIST)
link_design coruh_corr
read_sdc $::env(SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# A speed grade's partition module carries its size, such as corr_channel_p8.
set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "corr_channel"}]

proc insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc size_of {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

set partitions [insts_of $partition_master]
set code_rams [insts_of RM_IHPSG13_1P_*]
set tdc [insts_of tdc_4ch]
if {[llength $partitions] != 4 || [llength $code_rams] != 2 || [llength $tdc] != 1} {
    error "expected 4 partitions, 2 code RAMs and 1 TDC"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
lassign [size_of [lindex $code_rams 0]] ram_width ram_height
lassign [size_of $tdc] tdc_width tdc_height

# Outline
# Two partitions side by side with the central channel between them, and the spine between the
# north and south pairs. The die is 1.5 times as wide as it is tall, so the spine takes the height
# that the partitions leave. With partitions of 1,659.84 x 827.82 um that is a spine of 573.4 um,
# whose free area (the spine less the TDC ring and the code RAMs with their halos, plus the
# central channels less their halos) the top's cells fill to about 43% once the tree and repairs
# have added their share. That share is taken as 18%, which the routed top at eight photons grew
# by. The routed top at five photons grew by 16% (run record "Release 1.0", commit 2109335).
set channel [expr {[info exists ::env(TOP_CHANNEL)] ? $::env(TOP_CHANNEL) : 40.0}]
set aspect [expr {[info exists ::env(TOP_ASPECT)] ? $::env(TOP_ASPECT) : 1.5}]
set growth [expr {[info exists ::env(TOP_GROWTH)] ? $::env(TOP_GROWTH) : 1.18}]
set ring 10.0
set halo 10.0
lassign [kit_site] site_width row_height
set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
set core_width [expr {2 * $partition_width + $channel}]
set die_width [expr {ceil($core_width / $site_width) * $site_width + 2 * $margin_x}]
set spine [expr {$die_width / $aspect - 2 * $margin_y - 2 * $partition_height}]
if {[info exists ::env(TOP_SPINE)]} {
    set spine $::env(TOP_SPINE)
}
set blocked [expr {($tdc_width + 2 * $ring) * ($tdc_height + 2 * $ring)
    + 2 * ($ram_width + 2 * $halo) * ($ram_height + 2 * $halo)}]
set channels [expr {2 * ($channel - 2 * $halo) * $partition_height}]
set cell_area [scan_cell_area]
set free [expr {$spine * $core_width - $blocked + $channels}]
puts [format "floorplan: top cell area %.0f um2 with scan, spine %.1f um, %.0f%% of %.0f um2 free with growth" \
    $cell_area $spine [expr {100 * $cell_area * $growth / $free}] $free]

# Rows, with margins of whole sites and rows
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil((2 * $partition_height + $spine) / $row_height))}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $sites * $site_width}]
set core_ury [expr {$core_lly + $rows * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
kit_tracks
puts [format "floorplan: die %.1f x %.1f um" [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]]

# Partitions
# North pair R0 with the doorways facing south into the spine, south pair MX facing north.
# Origins on the site grid keep the partition pins on the top's tracks, and the north pair sits
# flush with the core's top edge.
set east_x [snap [expr {$core_llx + $partition_width + $channel}] 0 $site_width]
set north_y [snap [expr {$core_ury - $partition_height}] 0 0.005]
set spine_bottom [expr {$core_lly + $partition_height}]
set spine_top $north_y
set places [list \
    [list $core_llx $north_y R0] [list $east_x $north_y R0] \
    [list $core_llx $core_lly MX] [list $east_x $core_lly MX]]
foreach inst $partitions place $places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
set channel_west [expr {$core_llx + $partition_width}]
set channel_east $east_x
set channel_middle [expr {($channel_west + $channel_east) / 2}]

# TDC at the west end of the spine
# Its ring edges fall half a row from the nearest row edge, so no Metal1 rail of the rows left
# beside it reaches into the ring.
set tdc_x [expr {$core_llx + $ring}]
set tdc_y [expr {[snap [expr {($spine_bottom + $spine_top - $tdc_height) / 2}] $core_lly $row_height]
    + fmod($ring + $row_height / 2, $row_height)}]
place_macro -macro_name [$tdc getName] -location [list $tdc_x $tdc_y] -exact
$tdc setPlacementStatus FIRM

# Code RAMs beside the central channel
# code_ram0 under the north partitions with its pins down, code_ram1 over the south partitions
# mirrored with its pins up, and the code server between the two pin edges, where both RAMs' data
# pins line up bit by bit. The pair ends at the west edge of the central channel, towards the
# queues that feed the server, so the spine under both channel mouths stays free for the
# register-port and scan nets, and as little of the west doorways as can be lies over the RAMs.
# Each RAM keeps 30 um from its partitions, so the nets of the doorway pins over it run along that
# gap to the RAM's west end.
set ram_gap 30.0
set ram_clearance 0.0
set ram_x [snap [expr {$channel_west - $ram_clearance - $ram_width}] 0 $site_width]
set ram_places [list \
    [list $ram_x [snap [expr {$spine_top - $ram_gap - $ram_height}] 0 $row_height] R0] \
    [list $ram_x [expr {ceil(($spine_bottom + $ram_gap) / $row_height) * $row_height}] MX]]
foreach inst $code_rams place $ram_places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Halos and the TDC keep-out ring
# Cells keep 10 um from every block. The ring around the TDC is also a hard placement blockage
# and a routing blockage on Metal1 to Metal4, since the TDC needs it clear of digital wires.
cut_rows -halo_width_x $halo -halo_width_y $halo
set ring_box [list [expr {$tdc_x - $ring}] [expr {$tdc_y - $ring}] \
    [expr {$tdc_x + $tdc_width + $ring}] [expr {$tdc_y + $tdc_height + $ring}]]
create_blockage -region $ring_box
set tech [[ord::get_db] getTech]
lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($ring_x0 * $units)}] [expr {round($ring_y0 * $units)}] \
        [expr {round($ring_x1 * $units)}] [expr {round($ring_y1 * $units)}]
}

# Central channels
# Soft blockages keep the placer's logic out of the channels between the partitions and leave
# them to the register-port, scan and repair buffers. Logic there crowded the wires where the
# south channel meets the strip under code_ram1.
create_blockage -region [list $channel_west $core_lly $channel_east $spine_bottom] -soft
create_blockage -region [list $channel_west $spine_top $channel_east $core_ury] -soft
# TOP_CORRIDOR carries them across the spine as well, as a corridor of that width between the two
# channel mouths, where the register-port and scan nets cross the code server's bus to the east.
if {[info exists ::env(TOP_CORRIDOR)] && $::env(TOP_CORRIDOR)} {
    create_blockage -region [list $channel_west $spine_bottom $channel_east $spine_top] -soft
}

# Gaps between the code RAMs and the partitions
# They are wiring room for the doorway nets that lie over a RAM. Rows left in them were filled
# with cells whose nets had no way out between the two blocks, so they get no cells.
lassign [lindex $ram_places 0] ram0_x ram0_y
lassign [lindex $ram_places 1] ram1_x ram1_y
create_blockage -region [list [expr {$ram_x - $halo}] [expr {$ram0_y + $ram_height}] \
    [expr {$ram_x + $ram_width + $halo}] $spine_top]
create_blockage -region [list [expr {$ram_x - $halo}] $spine_bottom \
    [expr {$ram_x + $ram_width + $halo}] $ram1_y]

# Pins
# SPAD lines go straight across the ring on Metal5 to the TDC hit pins.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^spad_hit\[(\d+)\]$} $name -> bit]} {
        continue
    }
    set pin_box [lindex [[lindex [[[$tdc getMaster] findMTerm "hit\[$bit\]"] getMPins] 0] getGeometry] 0]
    set y [expr {$tdc_y + ([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
    place_pin -pin_name $name -layer Metal5 -location [list 0 $y] -force_to_die_boundary
}

# Clock, reset and strobes on the west edge above the ring, echo port on the east edge of the
# spine, register port at the north end of the central channel and scan at its south end.
set west [ports_matching {clk rst_n strobe_*}]
place_pin_row $west west [expr {$ring_y1 + 10.0}] [expr {$spine_top - 20.0}] {Metal3 Metal5}
set east [ports_matching {echo_ready echo_valid echo_data*}]
place_pin_row $east east [expr {$spine_bottom + 20.0}] [expr {$spine_top - 20.0}] {Metal3 Metal5}
set north [ports_matching {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_pin_row $north north [expr {$channel_west - 4.0}] [expr {$channel_east + 4.0}] {Metal2 Metal4}
set south [ports_matching {scan_en scan_in* scan_out*}]
place_pin_row $south south [expr {$channel_west + 4.0}] [expr {$channel_east - 4.0}] {Metal2 Metal4}

set placed [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south] + 4}]
set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(VDD|VSS|VDD_TDC)$}]]
if {$placed != $signals} {
    error "pin rows cover $placed of $signals ports"
}

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
