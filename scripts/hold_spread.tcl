# Hold at each endpoint of a routed level, as the flow's ECO session or as the sign-off times it

# HOLD_DB is the level's database and HOLD_SDC its constraint files. HOLD_SESSION picks the timing:
#   flow      corners slow and fast with HOLD_PARASITICS extracted as the ECO stage does: kit
#             (kit_extract, the sign-off's rules) or platform (the platform's rules); or signoff,
#             the sign-off's own slow and fast SPEF (HOLD_SLOW_SPEF, HOLD_SPEF) in this session
#   signoff   the fast corner alone, with the sign-off's fast SPEF (HOLD_SPEF) read around the SDC
# HOLD_OUT receives the SPEFs, figures.tsv (worst slack of each corner) and hold_CORNER.tsv
# (endpoints with hold slack under HOLD_SLACK, 0.6 ns by default). EXTRA_LEFS and EXTRA_LIBS as
# for the flow. HOLD_MODE (func or shift) only tells the constraints what the sign-off would.

source [file join [file dirname [info script]] .. flow common kit.tcl]

set session $::env(HOLD_SESSION)
set out $::env(HOLD_OUT)
set limit [expr {[info exists ::env(HOLD_SLACK)] ? $::env(HOLD_SLACK) : 0.6}]
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(HOLD_DB)

proc read_constraints {} {
    set ::clock_tree_built 1
    foreach sdc $::env(HOLD_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

proc extract {out} {
    global kit_platform
    switch $::env(HOLD_PARASITICS) {
        kit {
            kit_extract $out extracted
        }
        platform {
            extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
            write_spef $out/extracted.spef
            read_spef $out/extracted.spef
        }
        signoff {
            read_spef -corner slow $::env(HOLD_SLOW_SPEF)
            read_spef -corner fast $::env(HOLD_SPEF)
        }
        default {
            error "HOLD_PARASITICS must be kit, platform or signoff"
        }
    }
}

proc read_extracted {out} {
    switch $::env(HOLD_PARASITICS) {
        kit {
            kit_read_extracted $out extracted
        }
        platform {
            read_spef $out/extracted.spef
        }
        signoff {
            extract $out
        }
    }
}

if {$session eq "flow"} {
    # HOLD_ORDER eco reads the SDC ahead of the extraction, as the ECO stage does; around reads the
    # wires first and the extracted files again after the SDC, as the sign-off session below does.
    kit_read_corners {slow fast}
    kit_rc
    if {[info exists ::env(HOLD_ORDER)] && $::env(HOLD_ORDER) eq "around"} {
        extract $out
        read_constraints
        read_extracted $out
    } else {
        read_constraints
        extract $out
    }
    set corners {slow fast}
} elseif {$session eq "signoff"} {
    # The SDC takes its port reference register from the clock arrivals, so the wires are read
    # before it, and again after it for the loads that it sets.
    set ::env(SIGNOFF_ROLE) fast
    set ::env(SIGNOFF_MODE) [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
    kit_read_corners {fast}
    read_spef $::env(HOLD_SPEF)
    read_constraints
    read_spef $::env(HOLD_SPEF)
    set corners {fast}
} else {
    error "HOLD_SESSION must be flow or signoff"
}

# Worst slack of each corner
set figures [open $out/figures.tsv w]
puts $figures "corner\tsetup_ns\thold_ns"
foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $figures "[$scene name]\t[format %.4f $setup]\t[format %.4f $hold]"
    puts "hold_spread: [$scene name] worst setup [format %.4f $setup] ns, hold [format %.4f $hold] ns"
}
close $figures

# Endpoints near the hold limit, one line each, with its path group
foreach corner $corners {
    with_output_to_variable text [list report_checks -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit -format end -digits 4 -no_line_splits]
    set table [open $out/hold_$corner.tsv w]
    puts $table "group\tendpoint\tslack_ns"
    set group ""
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^min_delay/hold group (\S+)} $line -> group]} {
            continue
        }
        if {[regexp {^(\S+) \([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
            puts $table "$group\t$pin\t$slack"
            incr count
        }
    }
    close $table
    puts "hold_spread: $corner $count endpoints under $limit ns"
}
