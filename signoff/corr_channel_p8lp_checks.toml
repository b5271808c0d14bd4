# The spin's own checks (p8lp/tb.patch) on the partition, tested where it stands in the top's
# bench; variant full or short (make p8lp-bench-gates). Run with --only design,bench,gatesim,
# mutants,coverage.
include = "signoff/corr_channel_p8lp.limits.toml"
design = "build/corr_channel_p8lp/checks_$variant.json"

# The partition's final netlist stands in all four places of the top's bench, and wide_counters
# (short) took 1,125 s of the 1,200 s time-out there on an idle machine, so time-outs are doubled.
patience = 2

[vars]
variant = "full"

[files]
synth = "build/corr_channel_p8lp/synth.v"
def = "build/corr_channel_p8lp/final.def"
gds = "build/corr_channel_p8lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_channel_drive.sdc", "constraints/corr_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_channel_drive.sdc", "constraints/corr_channel_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's bench also needs these.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tdc_4ch"
lef = "views/tdc_4ch.lef"
lib = { slow = "views/tdc_4ch_slow.lib", typical = "views/tdc_4ch_typ.lib", fast = "views/tdc_4ch_fast.lib" }
model = ["tb/tdc_4ch_model.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched into four chains after the first placement, so the RTL ties scan_out low"

# The kit's clock-gate model routes its clock and enable through the timing checks' delayed
# signals, which are lost when the RTL is read without delays, so the wrapper runs as written.
[[mutants.keep]]
module = "clock_gate"
reason = "the kit cell's model needs its timing checks to pass the clock"
