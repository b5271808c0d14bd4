# corr_channel: uncertainty, variation and doorway budgets, shared by every mode

# Clock margins
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Doorway budget
# Every port is registered at the doorway, and each side of a path between the top and a partition
# gets half the period, counted from the mean clock arrival at the doorway registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

# Code bus and sweep control
set code_bus [get_ports {code_valid code_slot[*] code_half code_fraction[*] code_chips[*]}]
set sweep [get_ports {sweep_start sweep_first sweep_last sweep_bank}]
set_input_delay {*}$outside -max $half_period [concat $code_bus $sweep]
set_input_delay {*}$outside -min 0.0 [concat $code_bus $sweep]

# Configuration and readback
set config [get_ports {peak_threshold[*] peak_min_lag[*] readback_enable readback_addr[*]}]
set_input_delay {*}$outside -max $half_period $config
set_input_delay {*}$outside -min 0.0 $config

# Peak port
set peak [get_ports {peak_valid peak_rank peak_found peak_saturated peak_lag[*] peak_center[*] peak_left[*] peak_right[*]}]
set_output_delay {*}$outside -max $half_period $peak
set_output_delay {*}$outside -min 0.0 $peak

# Reset, already synchronized at the top
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $half_period [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
