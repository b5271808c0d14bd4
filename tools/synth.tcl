# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR
# LEVEL is corr_channel or coruh_corr and names the constraints. A speed grade synthesizes
# its own copy of the RTL (RTL_DIR), whose partition module (PARTITION) carries its size.
lassign $argv level out
file mkdir $out
set partition corr_channel
if {[info exists ::env(PARTITION)]} { set partition $::env(PARTITION) }
set module [expr {$level eq "corr_channel" ? $partition : $level}]

set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# Libraries at the slow corner
# The standard cells come first because the first library sets the units.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $rams {
    read_liberty $sram/lib/${ram}_slow_1p08V_125C.lib
}
read_liberty views/tdc_4ch_slow.lib

# The top reads the partition's own timing view once its layout has written one.
# Before that the partition is a black box whose ports get the tool's default budget.
set partition_dir build/$partition
if {[info exists ::env(PARTITION_DIR)]} { set partition_dir $::env(PARTITION_DIR) }
set partition_view $partition_dir/${partition}_slow.lib
if {$level ne "corr_channel" && [file exists $partition_view]} {
    read_liberty $partition_view
}

# Wires from the technology
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
    read_lef -library $sram/lef/$ram.lef
}
read_lef -library views/tdc_4ch.lef

# Cells kept out of the netlist
# Scan flip-flops are swapped in during layout, so synthesis maps to their plain twins only.
# Clock gates come from the clock_gate wrapper alone, and delay cells are left to hold repair.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
}

# Registers as written
# Sign-off compares registers with the RTL by name and stored value, so none is merged,
# removed for being constant, or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set blackboxes {tdc_4ch}
if {$level ne "corr_channel"} {
    lappend blackboxes $partition
}
set options {}
foreach box $blackboxes {
    lappend options -blackbox $box
}
# RTL_DIR names a patched copy of rtl/, such as an ECO's.
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} { set rtl_dir $::env(RTL_DIR) }
read_rtl -top $module {*}$options [lsort [glob $rtl_dir/*.sv]]

# Resets, for the registers' start values
if {$level eq "corr_channel"} {
    set_reset_inputs rst_n
} else {
    set_reset_inputs {rst_n reg_rst_n}
}

read_sdc -read_dir /opt/signoff constraints/${level}_flow.sdc

# Instantiated clock gates stay, including any whose enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} { set effort $::env(SYNTH_EFFORT) }
synthesize -effort $effort -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_memories > $out/synth_memories.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
