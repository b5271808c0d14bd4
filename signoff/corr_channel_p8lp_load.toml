# Study of the spin's partition: power and drop over the code load, with the correlator stopped,
# beside the sign-off's stream figure. Run with --only power,ir.
include = "signoff/corr_channel_p8lp.limits.toml"
design = "build/corr_channel_p8lp/design.json"

[files]
synth = "build/corr_channel_p8lp/synth.v"
def = "build/corr_channel_p8lp/final.def"
gds = "build/corr_channel_p8lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_channel_drive.sdc", "constraints/corr_channel_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tdc_4ch"
lef = "views/tdc_4ch.lef"
lib = { slow = "views/tdc_4ch_slow.lib", typical = "views/tdc_4ch_typ.lib", fast = "views/tdc_4ch_fast.lib" }
model = ["tb/tdc_4ch_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched into four chains after the first placement, so the RTL ties scan_out low"

# From the start of the run, reset included, to the first sweep (bench cycle 44,544), where the
# stream window begins
[power]
from_ns = 0.0
to_ns = 334256.25
