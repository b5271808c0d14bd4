# ECO 2 on release 1.3's routed top: counter reads that clear, wired from the spare cells alone
include = ["signoff/coruh_corr_p8.limits.toml", "signoff/coruh_corr_common.toml"]
design = "build/coruh_corr_p8_eco2/design.json"

[files]
synth = "build/coruh_corr_p8_eco2/synth.v"
def = "build/coruh_corr_p8_eco2/final.def"
gds = "build/coruh_corr_p8_eco2/final.gds"

# Partition, unchanged from release 1.3
[[macro]]
name = "corr_channel_p8"
lef = "build/corr_channel_p8/corr_channel_p8.lef"
gds = "build/corr_channel_p8/final.gds"
lib = { slow = "build/corr_channel_p8/corr_channel_p8_slow.lib", typical = "build/corr_channel_p8/corr_channel_p8_typ.lib", fast = "build/corr_channel_p8/corr_channel_p8_fast.lib" }
report = "build/signoff/corr_channel_p8/report.json"   # the partition's own whole run, on this GDS

# The ECO connects spare cells that release 1.3 already holds and routes the nets it touches, so
# every placed cell, fill included, stays. Items left out, with their reasons:
#   netlist  the spares' new connections are the change
#   logic    the counters' clears and CONTROL gain READ_CLEARS, a functional change
# The READ_CLEARS flop is a spare that joins a leaf of the core clock, so it is a new sink of the
# tree; the tree's cells and places are unchanged.
[frozen]
start = "build/coruh_corr_p8/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_x12_y07_flop"]
reason = "a metal-only ECO on the spare cells: no cell, pin or base layer may change, and the one spare flop that it clocks is the only new sink of the clock tree"

# ECO 2's own targets. No cell may be added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.3's recorded setup slack (1.013 ns) less the record's bound of 2% of the 7.5 ns period
[[goal]]
figure = "setup_slack_ns"
min = 0.863

# Release 1.3's recorded hold slack (0.088 ns, fast corner) less 20 ps, about one small gate at the
# fast corner. The ECO moves no cell and adds one sink to one clock leaf, so a path of release 1.3
# can lose hold slack only through that leaf's delay and rerouted wires, a few ps.
[[goal]]
figure = "hold_slack_ns"
min = 0.068
