# The spin's top: speed grade 8 with ECO 2 in its RTL and four corr_channel_p8lp partitions
include = ["signoff/coruh_corr_p8lp.limits.toml", "signoff/coruh_corr_common.toml"]
design = "build/coruh_corr_p8lp/design.json"

[files]
synth = "build/coruh_corr_p8lp/synth.v"
def = "build/coruh_corr_p8lp/final.def"
gds = "build/coruh_corr_p8lp/final.gds"

# Partition
[[macro]]
name = "corr_channel_p8lp"
lef = "build/corr_channel_p8lp/corr_channel_p8lp.lef"
gds = "build/corr_channel_p8lp/final.gds"
lib = { slow = "build/corr_channel_p8lp/corr_channel_p8lp_slow.lib", typical = "build/corr_channel_p8lp/corr_channel_p8lp_typ.lib", fast = "build/corr_channel_p8lp/corr_channel_p8lp_fast.lib" }
report = "build/signoff/corr_channel_p8lp/report.json"   # the partition's own whole run, on this GDS

# Release 1.3's die, outline and signal pins stay, so that an integrator's floorplan does not
# change. Supply pins are left to scripts/supply_pins.py, since the spin keeps one shape of the
# two that release 1.3 has at each supply pin place. The start is release 1.3's routed top with
# its partitions named corr_channel_p8lp (make coruh_corr_p8lp writes it).
[frozen]
start = "build/coruh_corr_p8lp/release_1_3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the grade's top on release 1.3's floorplan: the ports, the signal pins' shapes and order, the die and the core stay as they were"

# Power and drop over the photon stream: from the first sweep to the edge that takes the last echo
# record of the workload run (plan, section Power window). The whole run's figure comes from the
# study configuration of the same name with _whole.
[power]
from_ns = 334256.25
to_ns = 371306.25
