# coruh_corr: uncertainty, variation, port budgets and the register-port crossing, shared by every mode

# Clock margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TDC outputs at the slow corner
# Its slow view holds only the latest output time, 2.4 ns. The data sheet bounds the outputs to 0.5 ns at
# the earliest over all conditions, so hold at the slow corner is timed with the arc scaled down to 0.5 ns.
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
    set_timing_derate -early -cell_delay 0.2083 [get_cells u_tdc]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# West strobes
set strobes [get_ports {strobe_window_close strobe_code_start}]
set_input_delay {*}$core -max 3.4 $strobes
set_input_delay {*}$core -min 0.0 $strobes

# East echo port
set_input_delay {*}$core -max 3.75 [get_ports echo_ready]
set_input_delay {*}$core -min 0.0 [get_ports echo_ready]
set echo [get_ports {echo_valid echo_data[*]}]
set_output_delay {*}$core -max 3.0 $echo
set_output_delay {*}$core -min 0.0 $echo

# North register port
# The master drives and samples the port on reg_clk. We give it half the 20 ns period on each side, as
# the partitions get at their doorways, which leaves the port logic 10 ns from pin to flop.
set requests [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -max 10.0 $requests
set_input_delay {*}$register_side -min 0.0 $requests
set answers [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -max 10.0 $answers
set_output_delay {*}$register_side -min 0.0 $answers

# South scan port, half the core period on each side
# Chain 0 ends on the register-port flops, so scan_out[0] is timed on reg_clk and the other scan
# outputs on clk.
set_input_delay {*}$core -max 3.75 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 3.75 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$register_side -max 3.75 [get_ports {scan_out[0]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[0]}]

# Resets
# rst_n and reg_rst_n assert asynchronously and reach only the clear pins of reset synchronizers, which
# release them to their clocks (rst_n has one in each domain, since the register port must see a core reset). They have no clock of their own, so they get a bound of one core
# period in place of an input delay, and no hold check.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 7.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Register-port crossing
# reg_clk and clk are asynchronous, and the register port is the only logic between them. The request and
# the acknowledge pass sync_2ff, and the held address, data and read data are read only after the
# synchronized level that follows them. Each path of the crossing is bounded by one core period without
# clock latency, so the held words settle within that period of each other and ahead of the level, and
# none gets a hold check, because the two clocks have no fixed phase.
set to_core_from [get_cells {u_reg_port.req_level* u_reg_port.write* u_reg_port.addr* u_reg_port.wdata*}]
set to_core [get_pins {u_reg_bridge.u_req_sync.stage1*/D u_reg_bridge.acc_write*/D u_reg_bridge.acc_addr*/D u_reg_bridge.acc_wdata*/D}]
set_max_delay 7.5 -ignore_clock_latency -from $to_core_from -to $to_core
set_false_path -hold -from $to_core_from -to $to_core

# The acknowledge and the read data back into reg_clk take the same bound, for the same reason.
set to_port_from [get_cells {u_reg_bridge.ack_level* u_reg_bridge.rdata*}]
set to_port [get_pins {u_reg_port.u_ack_sync.stage1*/D u_reg_port.reg_rdata*/D}]
set_max_delay 7.5 -ignore_clock_latency -from $to_port_from -to $to_port
set_false_path -hold -from $to_port_from -to $to_port

