# The spin's own checks (p8lp/tb.patch) as a bench of their own, beside the sign-off's twelve runs;
# variant full, short or resets. Run with --only design,bench (make p8lp-bench), and with gatesim,
# mutants and coverage as well on the netlists (make p8lp-bench-gates).
include = ["signoff/coruh_corr_p8lp.limits.toml", "signoff/coruh_corr_common.toml"]
design = "build/coruh_corr_p8lp/checks_$variant.json"

[vars]
variant = "full"

[files]
synth = "build/coruh_corr_p8lp/synth.v"
def = "build/coruh_corr_p8lp/final.def"
gds = "build/coruh_corr_p8lp/final.gds"

[[macro]]
name = "corr_channel_p8lp"
lef = "build/corr_channel_p8lp/corr_channel_p8lp.lef"
gds = "build/corr_channel_p8lp/final.gds"
lib = { slow = "build/corr_channel_p8lp/corr_channel_p8lp_slow.lib", typical = "build/corr_channel_p8lp/corr_channel_p8lp_typ.lib", fast = "build/corr_channel_p8lp/corr_channel_p8lp_fast.lib" }
