# IHP SG13G2 kit: views, tracks and wire RC for the layout stages

# Options that only some layout tools take come from the tool's own hook file, which the make
# include names in LAYOUT_HOOKS. Without one, every step runs with the plain command.
proc tool_options {step args} {
    return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

set kit_platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set kit_sram "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram"
set kit_memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set kit_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Extra views (TDC, partition abstract) come as space-separated lists in EXTRA_LEFS and EXTRA_LIBS.
proc kit_read_lefs {} {
    global kit_platform kit_sram kit_memories
    read_lef $kit_platform/lef/sg13g2_tech.lef
    read_lef $kit_platform/lef/sg13g2_stdcell.lef
    foreach memory $kit_memories {
        read_lef $kit_sram/lef/$memory.lef
    }
    if {[info exists ::env(EXTRA_LEFS)]} {
        foreach lef $::env(EXTRA_LEFS) {
            read_lef $lef
        }
    }
}

proc kit_read_libs {{corner slow}} {
    global kit_platform kit_sram kit_memories kit_corners
    lassign [dict get $kit_corners $corner] cells suffix
    read_liberty $kit_platform/lib/$cells.lib
    foreach memory $kit_memories {
        read_liberty $kit_sram/lib/${memory}_$suffix.lib
    }
    if {[info exists ::env(EXTRA_LIBS)]} {
        foreach lib $::env(EXTRA_LIBS) {
            read_liberty [string map [list CORNER $corner] $lib]
        }
    }
}

# Routing tracks on the cells' own grid: 0.48 um across and 0.42 um along the rows on Metal1 to
# Metal5, counted from the core origin. The kit's stock tracks miss the pins and slow the router.
proc kit_tracks {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set x_offset [expr {(([$core xMin] - [$die xMin]) % 480) / 1000.0}]
    set y_offset [expr {(([$core yMin] - [$die yMin]) % 420) / 1000.0}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Several corners in one session, each with its own libraries, so that repairs see setup at the
# slow corner and hold at both. EXTRA_LIBS as for kit_read_libs.
proc kit_read_corners {corners} {
    global kit_platform kit_sram kit_memories kit_corners
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $kit_corners $corner] cells suffix
        read_liberty -corner $corner $kit_platform/lib/$cells.lib
        foreach memory $kit_memories {
            read_liberty -corner $corner $kit_sram/lib/${memory}_$suffix.lib
        }
        if {[info exists ::env(EXTRA_LIBS)]} {
            foreach lib $::env(EXTRA_LIBS) {
                read_liberty -corner $corner [string map [list CORNER $corner] $lib]
            }
        }
    }
}

# Hold repair that keeps 0.1 ns in hand at the RAMs' own hold checks, which the kit's RAMs need
# at sign-off, and the given margin elsewhere. The RAM clock pins carry a larger hold uncertainty
# (over the SDC's 0.05 ns) while the repair runs.
proc kit_repair_hold {margin} {
    set rams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set pins [get_pins -of_objects $rams -filter "is_clock"]
    set_clock_uncertainty -hold [expr {0.05 + 0.1 - $margin}] $pins
    repair_timing -hold -hold_margin $margin
    unset_clock_uncertainty -hold $pins
}

# Width and height of the core site in microns
proc kit_site {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite CoreSite]
        if {$site ne "NULL"} {
            return [list [expr {[$site getWidth] / 1000.0}] [expr {[$site getHeight] / 1000.0}]]
        }
    }
    error "no CoreSite in the libraries"
}

# With LAYER_RC=fitted the estimates take the wire RC fitted to the sign-off's extraction.
proc kit_rc {} {
    global kit_platform
    if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) eq "fitted"} {
        kit_layer_rc
        return
    }
    source $kit_platform/setRC.tcl
}

# Wire RC fitted to the sign-off's extraction (layer_rc.tcl, written by make rc-fit), over the
# platform's values. Those stay only where the fit has no wire, as on Metal1.
set kit_layer_rc_file [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

proc kit_layer_rc {} {
    global kit_platform kit_layer_rc_file
    source $kit_platform/setRC.tcl
    source $kit_layer_rc_file
}

# Extraction as the sign-off makes it: the kit's own rules with its cut resistances, one typical
# SPEF ($build_dir/$prefix.spef), and slow and fast copies that differ only in their *C_UNIT line
# (1.12 and 0.88 pF). Each copy is read at its own corner, so a session needs corners slow and
# fast. The cut resistances stay in the database's technology, and write_db keeps them.
set kit_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set kit_cap_scales {slow 1.12 fast 0.88}

proc kit_extract {build_dir prefix} {
    global kit_cut_ohms kit_cap_scales
    set tech [ord::get_db_tech]
    dict for {layer ohms} $kit_cut_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $build_dir/$prefix.spef
    dict for {corner scale} $kit_cap_scales {
        kit_scale_spef $build_dir/$prefix.spef $build_dir/${prefix}_$corner.spef $scale
    }
    kit_read_extracted $build_dir $prefix
}

# The corner copies of kit_extract read again, as after an SDC whose port delays follow the clock
# arrivals and whose loads reach no net reduced before it
proc kit_read_extracted {build_dir prefix} {
    global kit_cap_scales
    foreach corner [dict keys $kit_cap_scales] {
        read_spef -corner $corner $build_dir/${prefix}_$corner.spef
    }
}

# Copy of a SPEF whose capacitance unit is scaled; the rest is copied as it stands
proc kit_scale_spef {source target scale} {
    set in [open $source r]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
        error "no *C_UNIT line in $source"
    }
}

# Snap a coordinate in microns down onto a pitch counted from an origin
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}
