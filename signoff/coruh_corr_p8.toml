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

# Outline of the grade that the specification derives (section Speed grade 8): four partitions of
# 1,811.52 x 929.88 um, channels of 39.84 um and release 1.2's spine, 3,703.68 x 2,472.12 um
# (1.4982:1). It stands here until the outline joins the grade's locked limits at its RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 9155942
