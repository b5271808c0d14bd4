# TDC macro and its capture flops, found by query

proc tdc_instance {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "tdc_4ch"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one tdc_4ch, found [llength $found]"
    }
    return [lindex $found 0]
}

# Flops of the tdc_capture instance that the TDC outputs feed
proc tdc_capture_flops {} {
    set tdc [tdc_instance]
    set module ""
    foreach iterm [$tdc getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal] && [regexp {^(.*)\.[^.]+$} [[$sink getInst] getName] -> prefix]} {
                set module $prefix
            }
        }
    }
    if {$module eq ""} {
        error "no flop takes the TDC outputs"
    }
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$module.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Early and late arrival of the rising clock edge at a pin, in ns
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [list $early $late]
        }
    }
    error "no rising clock arrival at $pin"
}

# Largest difference between the TDC clock pin and a capture flop, early against early and late
# against late, for each corner
proc tdc_skew {} {
    set tdc_pin "[[tdc_instance] getName]/clk"
    set result {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        lassign [clock_arrival $tdc_pin $corner] tdc_early tdc_late
        set worst 0.0
        set worst_flop ""
        foreach flop [tdc_capture_flops] {
            lassign [clock_arrival "[$flop getName]/CLK" $corner] early late
            set gap [expr {max(abs($early - $tdc_early), abs($late - $tdc_late))}]
            if {$gap >= $worst} {
                set worst $gap
                set worst_flop [$flop getName]
            }
        }
        dict set result $corner [list $worst $worst_flop $tdc_late]
    }
    return $result
}

proc report_tdc_skew {stage} {
    dict for {corner figures} [tdc_skew] {
        lassign $figures skew flop latency
        puts [format "%s: %s TDC clock pin at %.3f ns, capture flops within %.3f ns (worst %s)" \
            $stage $corner $latency $skew $flop]
    }
}
