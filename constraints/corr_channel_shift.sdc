# corr_channel: scan shift

# Clock from the tester
create_clock -name clk -period 40.0 [get_ports clk]

# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] corr_channel_budgets.sdc]
