include = ["signoff/coruh_corr.limits.toml", "signoff/coruh_corr_common.toml"]
design = "design.json"

[files]
synth = "build/coruh_corr/synth.v"
def = "build/coruh_corr/final.def"
gds = "build/coruh_corr/final.gds"

# Area recovery of the spine: the top's synthesized cells, from 25,116 at release 1.0
[[goal]]
figure = "synth_cells"
max = 21000
