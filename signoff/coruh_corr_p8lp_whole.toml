# Study of the spin's top: power and drop over the whole workload run, beside the sign-off's
# stream figure. Run with --only power,ir.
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

# Each partition at its own whole-run figure, from the study corr_channel_p8lp_whole of the same
# layout, since a study's report is no sign-off and the top does not take power from it
[power]
macro_mw.corr_channel_p8lp = 9.705   # generated from the study corr_channel_p8lp_whole by scripts/power_macro.py
