# Study of the spin's top: power and drop over the code load, with the correlator stopped, beside
# the sign-off's stream figure. Run with --only power,ir.
include = ["signoff/coruh_corr_p8lp.limits.toml", "signoff/coruh_corr_common.toml"]
design = "build/coruh_corr_p8lp/design.json"

[files]
synth = "build/coruh_corr_p8lp/synth.v"
def = "build/coruh_corr_p8lp/final.def"
gds = "build/coruh_corr_p8lp/final.gds"

[[macro]]
name = "corr_channel_p8lp"
lef = "build/corr_channel_p8lp/corr_channel_p8lp.lef"
gds = "build/corr_channel_p8lp/final.gds"
lib = { slow = "build/corr_channel_p8lp/corr_channel_p8lp_slow.lib", typical = "build/corr_channel_p8lp/corr_channel_p8lp_typ.lib", fast = "build/corr_channel_p8lp/corr_channel_p8lp_fast.lib" }

# From the start of the run, reset included, to the first sweep (bench cycle 44,544), where the
# stream window begins. Each partition counts at its own figure in the same window, from the study
# corr_channel_p8lp_load of the same layout.
[power]
from_ns = 0.0
to_ns = 334256.25
macro_mw.corr_channel_p8lp = 1.721   # generated from the study corr_channel_p8lp_load by scripts/power_macro.py
