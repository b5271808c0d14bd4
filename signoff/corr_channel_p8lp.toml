# The spin's partition: speed grade 8 with ECO 2 in its RTL, from the spin's own copy of the sources
include = "signoff/corr_channel_p8lp.limits.toml"
design = "build/corr_channel_p8lp/design.json"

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

# Doorway budgets: each side of a path between the top and a partition gets half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition is tested where it stands, in the top's testbench, which also needs these.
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

# Power and drop over the photon stream: from the first sweep to the edge that takes the last echo
# record of the workload run (plan, section Power window). The whole run's figure comes from the
# study configuration of the same name with _whole.
[power]
from_ns = 334256.25
to_ns = 371306.25
