# corr_channel: synthesis and layout, functional clock with scan_en free

# Clock
create_clock -name clk -period 7.5 [get_ports clk]

source [file join [file dirname [info script]] corr_channel_drive.sdc]
source [file join [file dirname [info script]] corr_channel_budgets.sdc]

# scan_en has no case analysis here, so the flow times and repairs the shift paths through the
# scan muxes at the functional clock as well. It changes only between shift and capture, never at
# speed, so one core period bounds its tree and no hold check applies to it.
set_max_delay 7.5 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
