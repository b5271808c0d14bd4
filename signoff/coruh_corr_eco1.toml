# ECO 1 on release 1.1's routed top: counters that a register write clears
include = ["signoff/coruh_corr.limits.toml", "signoff/coruh_corr_common.toml"]
design = "build/coruh_corr_eco1/design.json"

[files]
synth = "build/coruh_corr_eco1/synth.v"
def = "build/coruh_corr_eco1/final.def"
gds = "build/coruh_corr_eco1/final.gds"

# Partition
[[macro]]
name = "corr_channel"
lef = "build/corr_channel/corr_channel.lef"
gds = "build/corr_channel/final.gds"
lib = { slow = "build/corr_channel/corr_channel_slow.lib", typical = "build/corr_channel/corr_channel_typ.lib", fast = "build/corr_channel/corr_channel_fast.lib" }
report = "build/signoff/corr_channel/report.json"   # the partition's own whole run, on this GDS

# The ECO adds the clears' gates to release 1.1's routed top and routes them. Items left out, with
# their reasons:
#   netlist      the new cells and their connections are the change
#   logic        the counters' next state gains the clear, a functional change
#   base_layers  the new cells stand on sites that fill cells held, and fill is placed again
#   layers       the nets of the new cells are routed on Metal2 to Metal5, and the router moves
#                some neighbouring wires to make way
# Nothing is listed under except.
[frozen]
start = "build/coruh_corr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO: the counters' next state gains the clears, and no placed cell, pin or clock-tree cell may change"

# ECO 1's own targets. Release 1.1 synthesized to 17,582 cells, so the ECO may add at most twice
# what synthesis of the patched RTL adds to that.
[[goal]]
figure = "eco_cells_over"
value = "cells_added - 2 * (synth_cells - 17582)"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1's recorded setup slack (0.943 ns) less the record's bound of 2% of the 7.5 ns period
[[goal]]
figure = "setup_slack_ns"
min = 0.793

# Release 1.1's recorded hold slack (0.109 ns, fast corner) less 20 ps, about one small gate at the
# fast corner (the nor2_2 on the worst hold path takes 0.021 ns). The ECO moves no cell and puts a
# gate only in front of counter D pins, so a path of release 1.1 can lose hold slack only through
# rerouted wires, a few ps. The 0.15 ns of the setup bound would be more than the whole hold slack.
[[goal]]
figure = "hold_slack_ns"
min = 0.089
