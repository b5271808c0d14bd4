# Planted case of the top's core reset planning: a repair inverter pair after a logic inverter
#
# The core reset reaches some clock-gate enables as data, through an inverter whose loads are logic
# alone; the planning takes that inverter as a load of the tree. The timing repair may buffer the
# inverter's output with an inverter pair, which depends on placement. This script reads the top's
# clock-stage database, puts such a pair after every logic inverter of the core reset (in front of
# one of its logic loads, as the repair does) and writes the result to PLANTED_DB. The planning's
# procedures, read from RESET_TCL, must then walk the reset to the same loads and the same tree
# buffers as before, with neither inverter of a pair among the buffers. A planning that carries the
# inversion past the logic inverter stops on the planted database with "takes ... through an odd
# number of inverters", and this script then ends with an error.

set check_name reset_planning
source $::env(RESET_TCL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc fail {message} {
    puts "FAIL $::check_name: $message"
    exit 1
}

proc instance_names {insts} {
    return [lsort [lmap inst $insts {$inst getName}]]
}

proc load_names {loads} {
    return [lsort [lmap load $loads {
        set iterm [lindex $load 0]
        format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

lassign [reset_gate] sync gate
set root [[reset_output $gate] getNet]
lassign [reset_walk $root] loads buffers
set inverters {}
foreach load $loads {
    set inst [[lindex $load 0] getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend inverters $inst
    }
}
if {![llength $inverters]} {
    fail "the core reset has no logic inverter in [$::env(CHECK_DB)]"
}

# The pair takes over one logic load of each inverter: an inv_4 and then an inv_1, placed on the
# inverter, as the repair's rebuffering leaves them before legalization.
set strong [[ord::get_db] findMaster sg13g2_inv_4]
set weak [[ord::get_db] findMaster sg13g2_inv_1]
set planted {}
set k 0
foreach inverter $inverters {
    set net [[$inverter findITerm Y] getNet]
    set moved ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            set moved $iterm
            break
        }
    }
    if {$moved eq ""} {
        fail "[$inverter getName] has no logic load to move behind a pair"
    }
    set first [odb::dbInst_create $block $strong "planted_pair_a_$k"]
    set second [odb::dbInst_create $block $weak "planted_pair_b_$k"]
    set middle [odb::dbNet_create $block "planted_pair_mid_$k"]
    set out [odb::dbNet_create $block "planted_pair_out_$k"]
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $out
    $moved disconnect
    $moved connect $out
    foreach inst [list $first $second] {
        $inst setLocation {*}[$inverter getLocation]
        $inst setPlacementStatus PLACED
    }
    lappend planted $first $second
    puts [format "%s: pair %s, %s after %s (%s) in front of %s/%s" $check_name [$first getName] \
        [$second getName] [$inverter getName] [$net getName] [[$moved getInst] getName] [[$moved getMTerm] getName]]
    incr k
}
write_db $::env(PLANTED_DB)

lassign [reset_walk $root] planted_loads planted_buffers
if {[load_names $planted_loads] ne [load_names $loads]} {
    fail "the planted database's core reset loads differ from the clock stage's ([llength $planted_loads] against [llength $loads])"
}
if {[instance_names $planted_buffers] ne [instance_names $buffers]} {
    fail "the planted database's core reset buffers differ from the clock stage's ([llength $planted_buffers] against [llength $buffers])"
}
puts [format "PASS %s: %d logic inverters with a pair after each; the walk finds the same %d loads and %d buffers" \
    $check_name [llength $inverters] [llength $loads] [llength $buffers]]
