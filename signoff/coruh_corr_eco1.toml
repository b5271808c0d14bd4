# ECO 1 on release 1.1's routed top: counters that a register write clears
include = ["signoff/coruh_corr.limits.toml", "signoff/coruh_corr_common.toml"]
design = "build/coruh_corr_eco1/design.json"

[files]
synth = "build/coruh_corr_eco1/synth.v"
def = "build/coruh_corr_eco1/final.def"
gds = "build/coruh_corr_eco1/final.gds"

# The ECO adds the clears' gates to release 1.1's routed top and routes them. The netlist, its
# logic and the base layers change with them, and so do the wires of the nets that they join.
[frozen]
start = "build/coruh_corr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO: the counters' next state gains the clears, and no placed cell, pin or clock-tree cell may change"
