# coruh_corr: synthesis and layout, functional clocks with scan_en free

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

source [file join [file dirname [info script]] coruh_corr_drive.sdc]
source [file join [file dirname [info script]] coruh_corr_budgets.sdc]

# Scan enable
# scan_en has no case analysis here, so the flow times and repairs the shift paths through the
# scan muxes at the functional clocks as well. The enable itself changes only while both clocks
# are stopped between shift and capture, so its tree is bounded by the 40 ns shift period in both
# clock domains, and no hold check applies to it.
set_max_delay 40.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source [file join [file dirname [info script]] coruh_corr_scan.sdc]
