# Buffers of the partition on its worst doorway path, for the planted timing fault of flat timing

# Run as flat_timing.tcl (func, slow), with DOORWAY_CELLS naming the file to write. Along the
# worst setup path through a partition port, clock and scan ports left out, the partition's
# buffers become delay cells one at a time in path order, in all four partitions since they share
# one netlist, until that path or another through the ports misses by DOORWAY_MISS_NS. The file
# gets their names inside the partition, one a line.

set ::check_name doorway_path
source [file join [file dirname [info script]] flat_setup.tcl]

set miss [expr {[info exists ::env(DOORWAY_MISS_NS)] ? $::env(DOORWAY_MISS_NS) : 0.2}]
set delay_cell sg13g2_dlygate4sd3_1
if {![info exists ::env(DOORWAY_CELLS)]} {
    result 0 arguments "DOORWAY_CELLS names no file"
    finish
}

set doorway {}
foreach pin [get_pins -of_objects $partitions] {
    set port [get_property $pin lib_pin_name]
    if {$port ne "clk" && ![string match scan_* $port]} {
        lappend doorway $pin
    }
}
proc worst_path {} {
    global doorway
    return [lindex [find_timing_paths -through $doorway -path_delay max] 0]
}
set path [worst_path]
if {$path eq ""} {
    result 0 "doorway $run" "no setup path through the partition ports"
    finish
}
set before [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]

# Partition buffers on the path, by their names inside the partition
set buffers {}
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [regexp {^sg13g2_buf_\d+$} [get_property $cell ref_name]]
            && [regexp {^u_channel\d+/([A-Za-z_][A-Za-z0-9_]*)$} [get_full_name $cell] -> name]} {
        lappend buffers [list $name [get_property $cell ref_name]]
    }
}

# Delay cells until the ports miss
set slowed {}
set after $before
foreach buffer $buffers {
    lassign $buffer name master
    foreach partition $partitions {
        replace_cell [get_cells [get_full_name $partition]/$name] $delay_cell
    }
    lappend slowed $name
    set after [get_property [worst_path] slack]
    if {$after < -$miss} {
        break
    }
}
set ok [expr {$after < -$miss}]
if {$ok} {
    set out [open $::env(DOORWAY_CELLS) w]
    puts $out [join $slowed "\n"]
    close $out
}
result $ok "doorway $run" [format "%d of %d partition buffers on the path from %s to %s made %s: slack %.3f ns before, %.3f ns after (%s)" \
    [llength $slowed] [llength $buffers] $start $end $delay_cell $before $after [join $slowed {, }]]
finish
