# Speed grade 8: the top at eight photons a sweep with four corr_channel_p8 partitions
include = ["signoff/coruh_corr_p8.limits.toml", "signoff/coruh_corr_common.toml"]
design = "build/coruh_corr_p8/design.json"

[files]
synth = "build/coruh_corr_p8/synth.v"
def = "build/coruh_corr_p8/final.def"
gds = "build/coruh_corr_p8/final.gds"

# Partition
[[macro]]
name = "corr_channel_p8"
lef = "build/corr_channel_p8/corr_channel_p8.lef"
gds = "build/corr_channel_p8/final.gds"
lib = { slow = "build/corr_channel_p8/corr_channel_p8_slow.lib", typical = "build/corr_channel_p8/corr_channel_p8_typ.lib", fast = "build/corr_channel_p8/corr_channel_p8_fast.lib" }
report = "build/signoff/corr_channel_p8/report.json"   # the partition's own whole run, on this GDS
