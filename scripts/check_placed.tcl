# Legal placement and connected supplies of a placed level, read from its DEF

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common kit.tcl]

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "check_placed: no DEF given in CHECK_DEF"
    exit 1
}
kit_read_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
    puts "check_placed: the DEF has no components"
    exit 1
}

# Every instance placed legally, macros included
set failed 0
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failed
} else {
    puts "PASS placement"
}

# Each supply net in one piece and reaching every instance that needs it
set supplies 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        continue
    }
    incr supplies
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "FAIL supply [$net getName]: $message"
        incr failed
    } else {
        puts "PASS supply [$net getName]"
    }
}
if {$supplies == 0} {
    puts "FAIL supply: no supply net in the DEF"
    incr failed
}
exit [expr {$failed > 0}]
