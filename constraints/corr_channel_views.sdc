# corr_channel: functional clock with scan_en free and no driving cell, for the timing views
# The flow's constraints add the driving cell to these.

# Clock
create_clock -name clk -period 7.5 [get_ports clk]

source [file join [file dirname [info script]] corr_channel_budgets.sdc]

# Scan enable
# scan_en has no case analysis here, so the flow times and repairs the shift paths through the
# scan muxes at the functional clock as well, and the views carry the scan arcs. The enable
# itself changes only while the clocks are stopped between shift and capture, so its paths are
# bounded by the 40 ns shift period and no hold check applies to them.
set_max_delay 40.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
