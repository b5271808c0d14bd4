# coruh_corr: scan shift

# Clocks from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Shift holds scan_en high, which also opens every clock gate and holds the synchronized resets off.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] coruh_corr_budgets.sdc]
