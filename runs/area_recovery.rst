=======================================
Area and wiring recovery in the spine
=======================================

At release 1.0.1 the top synthesized to 25,101 cells against the 13,000 planned, and its global
route was clean at the placer's default seed only. The run record "Top area and spine wiring at
release 1.0" puts 8,086 of those cells in the code server, 4,494 in ``echo_out`` and 4,382 in
``peak_refine``, and shows that the strip between the code RAMs is mostly through traffic. Three
RTL changes and one layout change followed, each written into the specification first, and the
changed parts of the specification were reviewed against the requirements (design review
section "Release 1.1 area recovery", A1 to A9).

RTL
===

The code server makes every beat with one 130-bit shifter in three passes a photon, in place of
two rotation stages and a head-copy pipeline (run record "Code server area recovery").
``echo_out`` keeps its 16 places, which the backpressure rule needs, in 44-bit entries with the
window number held once a window. ``peak_refine`` refines one record every six cycles on a
radix-2 divider and a base-4 multiplier, and its store is written straight from the peak ports.
After the review, ``peak_refine`` samples ``RANGE_OFFSET`` once a window (A3).

Cells are those of the top's synthesis (FLOW-040), each change measured on its own base.

=================================== ======== ======== ==========
change                              before   after    difference
=================================== ======== ======== ==========
code server, one shifter            25,108   22,284   -2,824
``echo_out``, 44-bit entries        25,108   22,203   -2,905
``peak_refine``, six-cycle refine   22,203   20,205   -1,998
all three together                  25,108   17,461   -7,647
``RANGE_OFFSET`` once a window      17,461   17,589   +128
=================================== ======== ======== ==========

The locked testbench passes unchanged on the result, 14 of 14 runs, at 5.208 Mcounts/s and a
window latency of 333 cycles (312 before; the bound is 384). The double close that the review
raised (A1) takes 342 cycles by the specification's derivation and by the new unit simulation
``make refine-timing``; the locked testbench does not time it.

Core reset
==========

The top's core reset is now a tree planned after placement from where its reset pins lie (3,232
before the area recovery, 2,149 after), in clusters of eight within 600 um, with its trunk from
the reset gate. On the layout of c31131d
the tree took the reset's insertion delay at the slow corner from 4.66 to 2.20 ns and its worst
recovery slack in the sign-off's slack run from +1.888 to +4.165 ns, with 466 buffers in place of
636 (figures of the same RTL before the area recovery).

Global route
============

The recovered spine is 34% full instead of 43%, yet the first layout of the new RTL ended global
route with 16 tracks over the derated capacity at the default seed. The edges over capacity sat at
the west corner of ``code_ram1``'s pin edge (x 820 to 930 um, y 972 to 994 um), across Metal2,
Metal4 and TopMetal1, that is vertical, and around ``peak_refine`` at the east end. Placement and
global route from the same database at five placer seeds, each setting judged by the final
congestion report of the route stage:

==== ======================================================== ======================= ===========
try  change                                                   tracks over, seeds 1-5  setup, slow
==== ======================================================== ======================= ===========
1    as built (density 0.62, Metal2 0.6)                      16, 29, 11, 14, 5       +0.84 to +1.01
2    placement density 0.50, for the emptier spine            5, 2, 8, 4, 1           +0.82 to +1.26
3    try 2 and Metal2 derated by half instead of 60%          0, 1, 0, 0, 9           +0.68 to +1.10
4    try 3 and a soft blockage at ``code_ram1``'s west corner 1, 0, 3, 0, 0           +0.95 to +1.13
==== ======================================================== ======================= ===========

Try 2 cleared the east end, and the rest of the overflow stayed at ``code_ram1``'s west corner.
The congestion maps ``doc/images/coruh_corr_congestion_recovery_before.png`` (try 1, seed 1, 16
tracks) and ``doc/images/coruh_corr_congestion_recovery_after.png`` (try 3, seed 5, the worst of
its seeds at 9 tracks) mark the edges over capacity over the placed top; they were drawn by
``scripts/congestion_map.py`` from those runs' placed DEF, route report and log. At the default
seed both release 1.0.1 and the kept setting end with no edge over capacity, so their maps
(``make congestion-pictures``) are blank.
Try 3 is kept in the flow, because it is clean at the default seed and needs no blockage drawn
for one corner; the goal of zero overflow at five seeds is not met, with one seed at 9 tracks.

Flow build of the kept setting
==============================

The top built from the RTL and flow above (17,589 synthesized cells) ended global route with no
overflow at the default seed and detailed routing with no violation, at 34.9% utilization
(562,528 um2 of cells, against 702,378 um2 at release 1.0.1). The finish stage gave setup
+1.103 ns and hold +0.136 ns, and the reset tree 315 buffers at most 6 deep with 1.978 ns of
insertion and +4.624 ns of recovery at the slow corner. Every project check of the routed top
passed, with flat setup +0.942 ns (slow) and hold +0.082 ns (fast), port budgets of +1.269 and
+1.939 ns, and each planted fault failed as it should.

Recording run
=============

A fresh clone of commit a0f5fd0 ran ``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4
THREADS=4`` and ended with status 0 after 60 minutes.

::

    SIGNOFF PASS corr_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS coruh_corr: 30 passed; not applicable: frozen, rebuilt, faults, record

======================================= ================ ================
figure                                  release 1.0.1    area recovery
======================================= ================ ================
top synthesized cells (goal 21,000)     25,101           17,582
top cell area after layout              702,378 um2      562,528 um2
top wire length                         2,724 mm         2,529 mm
top power (workload, typical)           142.5 mW         124.6 mW
top setup, slow                         +0.894 ns        +0.943 ns
top hold, fast                          +0.101 ns        +0.109 ns
partition setup / hold                  +1.164 / +0.033  +1.164 / +0.033
flat setup, func, slow                  +0.903 ns        +0.942 ns
flat hold, func, fast                   +0.082 ns        +0.082 ns
port budget, top / partition side       +1.155 / +1.995  +1.269 / +1.939
window latency                          312 cycles       333 cycles
top drop, VDD                           0.150%           0.109%
======================================= ================ ================

The sign-off counts 17,582 synthesized cells where the flow's synthesis report gives 17,589. The
partition's layout did not change, since its RTL did not. Every project check passed with its
planted faults, the strict antenna deck included. The mutant check drew the same survivors at
both levels as in release 1.0.1, none of them in the rebuilt units. The top's power fell by
17.8 mW; its split by unit was not measured.

Not run here
============

The goal of zero overflow at five placer seeds is not met (0, 1, 0, 0 and 9 tracks) and stands in
``signoff/pending``. The locked testbench does not time two closes in one sweep; the specification's
derivation and ``make refine-timing`` give 342 cycles for it.
