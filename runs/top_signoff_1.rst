=========================
Top: first whole sign-off
=========================

The top went from synthesis to GDS on the RTL of commit fe6c969 and the stages of commit 491d8c6, with the partition views of the signed-off partition build, and the sign-off ran
whole on it (``signoff run signoff/coruh_corr.toml``, at four cores).

Layout
======

The die is 3,600.0 x 2,400.3 um (1.50:1). The four partitions sit around a spine of the top logic,
with the TDC and its ring at the spine's west end, and the channels between partitions are
39.84 um. The top synthesized to 25,123 cells with the partitions as black boxes. Routing left no
marker, and finishing with extracted parasitics gave:

====================== ================= =================
figure                 slow corner       fast corner
====================== ================= =================
setup slack            +0.704 ns         +2.345 ns
hold slack             +0.349 ns         +0.116 ns
TDC clock pin latency  1.953 ns          0.900 ns
TDC to capture skew    0.007 ns          0.004 ns
====================== ================= =================

Top utilization by the specification's definition came to 60.0% (705,604 um2 of cells over
1,176,830 um2 of free area in the spine and channels).

Sign-off
========

Every timing, layout, function and logic check of the run passed (slack 45 of 45, electrical,
clocks, sdc, exceptions, routing, antenna, grid, ir, power, gatesim, mutants, coverage, equiv,
rtl, crossings, macros), with three exceptions::

    FAIL  structure    5 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_clk
    ERROR lvs          12 of 13 items passed
            error inside/corr_channel: nothing shows that this macro is clean

The first is the lockup latch between the clk and reg_clk parts of scan chain 0, which is now
listed under ``[[allow]]`` with its reason. The second came from the order of the runs: the
partition's own passing run was not yet there; the configuration now names its report. The DRC
deck, with the extra rules, had not finished when this record was written, so ``drc`` and the
checks after it (levels, goals, record) are not judged here.

Project checks
==============

Flat timing across both levels with each level's extracted parasitics passed in func and shift at
both corners (func setup +0.770 ns slow, hold +0.106 ns fast; TDC capture setup +4.378 ns and
hold +0.663 ns against the 2.4 ns and 0.5 ns bounds at the slow corner). The TDC ring held no cell
and no Metal1 to Metal4 shape, ``VDD_TDC`` touched no ``VDD`` shape and dropped 0.042% at 9.6 mW
against 2%, and both channels were under 40 um. The floorplan check's trace of the top's scan
chains stopped after 5 to 25 flops in three of the eight chains and found 2,483 scan flops in no
chain, although no scan-data pin of the routed netlist is tied off. Whether the trace stops at the
hold buffers on the scan path or the chains are broken is not settled; the top's shift was not
simulated.

Rerun of the failed items
=========================

With the lockup latch listed and the partition's report named, ``signoff run
signoff/coruh_corr.toml --only structure,lvs,levels`` on the same layout passed all three::

    PASS  structure    7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  levels       1 of 1 items passed

Completion of the whole run
===========================

The DRC of the whole run finished after 9,706 s with no marker, extra rules included, and the
goals passed. The run's own figures: setup slack +0.651 ns, hold +0.100 ns, 40.8 mW, static drop
0.13% on VDD and 0.18% on VSS. With structure, LVS and levels passing on the rerun above, the only
item of the top not met is ``record``, which needs a whole run with ``--record``.

The scan-chain trace of the floorplan check stopped at the delay cells that hold repair puts on
the shift paths (192 of them in the layout). With those cells passed on like buffers, the check
follows all eight chains whole (937, 844, 843, 844, 844, 845, 844 and 845 flops) and passes 11 of
11. The top's shift itself is not simulated.
