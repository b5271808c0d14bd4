# coruh_corr: scan chain 0 across the clock domains, at the functional clocks

# Chain 0 ends on the register-port flops, which it enters from the core clock through a lockup
# latch. The scan data pins of the flops have setup and hold checks whatever scan_en is, so with
# scan_en at 0 the hop behind the latch is a path between asynchronous clocks. It exists only once
# the chains are stitched.
if {[llength [get_cells -quiet scan_lockup_clk]]} {
    # The lockup latch is open while clk is low, and its output feeds only the first reg_clk flop of
    # chain 0. The hop is bounded by one core period without clock latency, as the register-port
    # crossing is, and gets no hold check, because the clocks have no fixed phase and the data
    # counts only in shift.
    set_max_delay 7.5 -ignore_clock_latency -through [get_pins scan_lockup_clk/Q]
    set_false_path -hold -through [get_pins scan_lockup_clk/Q]
}
