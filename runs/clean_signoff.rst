=============================================
Sign-off of both levels from a clean checkout
=============================================

Two runs took the design from a fresh clone to GDS and through the sign-off of both levels. The
first (top sign-off 2) ran ``make signoff SIGNOFF_FLAGS=--record`` on commit c4b5ee5 and wrote the
top's figures. The second (partition sign-off 3 and top sign-off 3) ran plain ``make signoff`` on
commit 9a71199, which adds the testbench's scan_reset run, the port-budget check and the strict
antenna check, and compared every figure with the recorded ones. It took 1 h 49 min from the
clone to the last check and ended with status 0. Both ran at four threads, so
the layouts came out the same as in the working build. The GDS is now written without time
stamps, which keeps the partition's report valid for the top when the same DEF is streamed again.

Top sign-off 2
==============

Every check of the top passed but one. The record check failed only because the pending list
still held the row that waited for this run::

    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row coruh_corr:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL coruh_corr (not signed off): 30 passed; failed: record

The row was removed and the figures committed. The partition is now a black box in the top's DRC,
since its own run passed on the same GDS, and the top's DRC with the extra rules took 30 minutes
instead of the 2 h 42 min of top sign-off 1.

Partition sign-off 3
====================

::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS corr_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Setup +1.077 ns, hold +0.047 ns, 28.1 mW, 21,695 cells, the same figures as partition sign-off 2.

Top sign-off 3
==============

Every check of the top passed, the figures matched the recorded ones, and the partition's report
from partition sign-off 3 served the levels, LVS and DRC checks::

    PASS  slack        45 of 45 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed, 2150 s
    PASS  mutants      3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS coruh_corr: 31 passed; not applicable: frozen, rebuilt, faults

============================== =====================================================
figure                         top sign-off 3
============================== =====================================================
setup slack (slow)             +0.633 ns
hold slack                     +0.073 ns
clock skew, latency, slew      0.212 ns, 2.063 ns, 56 ps (top's own registers)
power                          153.9 mW, of which 112.9 mW in the four partitions
static drop                    0.18% (2.15 mV), with ideal supplies at the TopMetal2 pins
cells                          25,114 synthesized at the top, 104,328 over all levels
mutants                        29 of 30 caught, 18 of 20 in control logic
coverage                       99.5% of lines, 98.8% of branches
============================== =====================================================

The gate-level simulation passed with the new scan_reset run in the bench, whose ``scan_en``
pulse falls between clock edges so that the stitched netlist shifts nothing.

Global routing of the top still ends with 4,121 tracks of overflow on 3,154 gcell edges, and the
detailed router then finishes with no violation, as it did in every top run so far. The global
router's congestion report of the same layout puts 3,108 of its 3,138 entries (2,221 horizontal,
917 vertical) in the spine, almost all between x = 800 and 1,800 um and y = 1,100 and 1,300 um.
That is the strip between the two code RAMs, where the code server meets both RAMs' pin edges and
the bus leaves for the doorways. A taller spine or a wider gap between the RAMs would relieve it.

Project checks
==============

After the two sign-off runs, ``make signoff`` ran our checks of the routed layouts, and all
passed. The figures are in the verification plan (section Checks of the routed layouts)::

    scan_shift: 4 passed, 0 failed                 partition chains of 1,656 and 1,657 flops
    scan_shift: 8 passed, 0 failed                 top chains of 4,156 to 4,249 flops
    flat_timing: 6 passed, 0 failed                (each of func and shift, slow and fast)
    PASS top_side func slow: worst margin +0.148 ns at u_channel2/rst_n (into the partition)
    PASS partition_side func slow: worst margin +2.344 ns at u_channel0/peak_center[4] (out of the partition)
    check_top_layout: 4 passed, 0 failed
    check_floorplan: 11 passed, 0 failed
    antenna_strict: 1 passed, 0 failed (no marker)   (each GDS)

Each check's bad input failed as it must, where the commit had one: scan shift (both levels), port
budgets, four-state, the floorplan and the strict antenna rules. The bad inputs of flat timing, the
TDC clock and ring checks and the clock-tree check came in commit 48c8038, after this run, and were
seen to fail on the working build of the same layout.

Not checked
===========

Density rules were not run, and neither GDS has metal fill. The TDC is a black box with views
written from its data sheet. The top's reset into the partitions has the smallest budget margin
(+0.148 ns on the top's side), which is worth watching if the spine changes.
