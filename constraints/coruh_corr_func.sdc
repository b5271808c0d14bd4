# coruh_corr: functional mode

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] coruh_corr_budgets.sdc]
source [file join [file dirname [info script]] coruh_corr_scan.sdc]
