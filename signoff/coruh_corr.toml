include = ["signoff/coruh_corr.limits.toml", "signoff/coruh_corr_common.toml"]
design = "design.json"

[files]
synth = "build/coruh_corr/synth.v"
def = "build/coruh_corr/final.def"
gds = "build/coruh_corr/final.gds"

# Partition
[[macro]]
name = "corr_channel"
lef = "build/corr_channel/corr_channel.lef"
gds = "build/corr_channel/final.gds"
lib = { slow = "build/corr_channel/corr_channel_slow.lib", typical = "build/corr_channel/corr_channel_typ.lib", fast = "build/corr_channel/corr_channel_fast.lib" }
report = "build/signoff/corr_channel/report.json"   # the partition's own whole run, on this GDS

# Area recovery of the spine: the top's synthesized cells, from 25,116 at release 1.0
[[goal]]
figure = "synth_cells"
max = 21000
