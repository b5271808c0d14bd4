# Where the reset inputs reach in scan shift, read from the routed top's database

# The sign-off's crossing check does not search the shift mode, so this stands in for it there.
# From rst_n and reg_rst_n the walk passes buffers and inverters, and stops at an OR gate whose
# other input scan_en drives through buffers alone, since scan_en holds that gate's output high in
# shift. Every other load must be a reset pin of one of the six synchronizer flops named in the
# sign-off's shift crossing entry. PLANT_FLOP names a flop whose reset pin is first moved onto
# rst_n, to see the check fail.

set check_name shift_resets
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set expected {
    u_rst_sync.stage1 u_rst_sync.stage2 u_reg_rst_sync.stage1 u_reg_rst_sync.stage2
    u_reg_port.u_core_reset_sync.stage1 u_reg_port.u_core_reset_sync.stage2
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "FAIL $::check_name: no port $name"
        exit 1
    }
    return [$bterm getNet]
}

proc register_name {inst} {
    regsub {\$.*$} [$inst getName] {} name
    return $name
}

# True where the net comes from the scan_en port through buffers alone
proc from_scan_en {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

if {[info exists ::env(PLANT_FLOP)]} {
    set inst [$block findInst $::env(PLANT_FLOP)]
    if {$inst eq "NULL"} {
        puts "FAIL $check_name: no instance $::env(PLANT_FLOP) to plant"
        exit 1
    }
    set pin [$inst findITerm RESET_B]
    set target [port_net rst_n]
    foreach net [list [$pin getNet] $target] {
        $net setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $target
    puts "$check_name: planted [$inst getName]/RESET_B on rst_n"
}

set reached {}
set others {}
foreach port {rst_n reg_rst_n} {
    set nets [list [port_net $port]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|dlygate)_} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$master eq "sg13g2_antennanp"} {
                continue
            } elseif {[regexp {^sg13g2_or2_} $master]} {
                set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
                if {![from_scan_en [$other getNet]]} {
                    lappend others "$port: [$inst getName]/$pin"
                }
            } elseif {$pin eq "RESET_B" && [regexp {^sg13g2_s?dfrbp} $master]} {
                dict lappend reached [register_name $inst] $port
            } else {
                lappend others "$port: [$inst getName]/$pin ($master)"
            }
        }
    }
}

set extra {}
foreach name [dict keys $reached] {
    if {[lsearch -exact $expected $name] < 0} {
        lappend extra $name
    }
}
set missing {}
foreach name $expected {
    if {![dict exists $reached $name]} {
        lappend missing $name
    }
}
puts "$check_name: the reset inputs reach [dict size $reached] flops in shift: [lsort [dict keys $reached]]"
if {[llength $extra] || [llength $missing] || [llength $others]} {
    puts "FAIL $check_name: flops not in the crossing entry: {$extra}; entry's flops not reached: {$missing}; other loads: {$others}"
    exit 1
}
puts "PASS $check_name: only the six synchronizer flops, every other path held by scan_en"
