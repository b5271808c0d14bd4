# coruh_corr: functional clocks with scan_en free and no driving cell, for the timing views

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

source [file join [file dirname [info script]] coruh_corr_budgets.sdc]

# Scan enable
# As in the flow, scan_en has no case analysis, so the views carry the arcs of the scan inputs and
# outputs. The enable changes only while both clocks are stopped, so it is bounded by the 40 ns
# shift period and gets no hold check.
set_max_delay 40.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source [file join [file dirname [info script]] coruh_corr_scan.sdc]
