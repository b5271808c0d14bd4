# corr_channel: functional mode

# Clock
create_clock -name clk -period 7.5 [get_ports clk]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] corr_channel_budgets.sdc]
