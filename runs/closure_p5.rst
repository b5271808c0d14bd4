=======================
Closure at five photons
=======================

The size parameter went from 8 to 5 photons a sweep (commit a2bfa7c), so both outlines were
derived again and the top's spine was reworked until its global route was nearly free of
overflow. All runs here are at four threads on the working build; the figures of the last layout
are from commit 37a8128.

Partition
=========

The outline comes from the synthesized netlist (specification, section Partition outline): a
250 um doorway and a core of 1,655.7 x 818.9 um for 52% at a growth of 12%, the growth that the
routed partition at eight photons showed (641,759 um2 routed against 572,753 um2 with scan). The
first global route ended with 6 tracks over the derated capacity, at the doorway's west end and in
the lane logic, all on edges with free tracks. With the pins held 6 um off the RAM halos and
Metal2 derated to 55% and Metal4 and Metal5 to 10%, it ends with none.

::

    Total           787092        183238           23.28%             0 /  0 /  0
    groute: utilization 52.2% (488006 um2 of cells over 935062 um2 free)
    finish: slow setup WNS 1.171 TNS 0.000, hold WNS 0.214 TNS 0.000 ns
    finish: fast setup WNS 2.624 TNS 0.000, hold WNS 0.050 TNS 0.000 ns

Top
===

The top at eight photons ended global routing with 4,121 tracks of overflow on 3,154 gcell edges,
286 of them short of tracks, in the 122 um strip between the stacked code RAMs (picture
``doc/images/coruh_corr_congestion_p8.png``, drawn by ``scripts/congestion_map.py`` from the
layout of commit 9a71199). The new partitions give a spine of 573 um, so the strip between the RAMs' halos could grow to
254 um. Each layout below went from floorplan to global route in about a minute, and was judged
there by the congestion map and the router's report.

==== ============================================================ ================== =========
try  change                                                       overflow (tracks)  setup
==== ============================================================ ================== =========
P=8  layout of 9a71199                                            4,121, 286 short   +0.633
1    new outline; RAMs 30 um off the partitions, strip held to    router stopped     \-
     50% cell density
2    no cells in the gaps beside the RAMs                         2,310              +0.343
3    placement density 0.52, strip cap widened to the channel     41,439             -0.961
4    density 0.62 again, widened cap kept                         45,357             -1.447
5    no cap on the strip                                          76, none short     +0.948
6    40 um gaps                                                   57                 +0.927
7    Metal2 and Metal3 derated less                               41                 +0.918
8    RAMs 20 um from the channel                                  40                 +0.951
9    one site of padding beside each cell                         11                 +0.907
10   two sites of padding                                         68                 +0.889
11   one site; RAMs flush with the channel                        20                 +0.712
12   30 um gaps again                                             1                  +0.886
13   Metal4 to TopMetal1 derated to 10%                           1                  +0.798
14   register-port pins within 4 um of the channel                3, none short      +0.791
==== ============================================================ ================== =========

Overflow is the count after the repairs of the route stage, over the derated capacity; setup is
the slow corner's worst slack after those repairs. Try 1 stopped with ``GRT-0116``: the router
found 850 nets that had to leave the 20 um of rows between ``code_ram0`` and its partitions
through 365 tracks. Those rows had filled with cells whose nets had no way out, so the gaps got a
hard placement blockage (try 2). Trying 2 showed the strip almost empty and the server's cells
crowded at the RAMs' ends, where all their RAM nets then met. The cell-density cap was pushing the
server out of the strip, and widening it made things far worse (tries 3 and 4), so it was
removed (try 5). The remaining hot spots were the corner where the doorway nets over a RAM turn at
its west end, and dense patches of the server's shifters. Moving the RAMs east shortens the
doorway length over them from 104 to 64 um, and padding spreads the shifters. The last overflow in
try 13 was register-port nets taken over the north-west partition on TopMetal1, because the pins
spread 20 um beyond the channel on both sides; they now reach 4 um beyond it, the least in
which 85 pins fit on two layers.

Tries 3, 4 and 10 were taken back, and so were three more that were worse: a cap of 58% on the
strip (191 tracks), Metal3 derated to 40% (5 tracks) and 20 um gaps (7 tracks, the west corner
crowded again). Try 13 gained nothing but was kept, so that both levels derate the upper layers
alike. Try 14 (commit a653dee) ended with 3 tracks over the derated capacity on 3 edges in the
strip, none short of tracks.

The last overflow
-----------------

Commit 158efd4 then fixed the scan stitching, which had ended chain 0 on a synchronizer's first
stage, so the chains and their wires changed. The same floorplan then ended with 10 tracks over on
9 edges, all horizontal and all in the upper half of the strip (x 1,058 to 1,390 um, y 1,120 to
1,250 um), where the code server's shifter nets (``raw_pair``, ``tail_mask``) run along the
strip towards the pin edge of ``code_ram0``. The router's log showed two things. Its first route
converged in some tries and not in others, and where it did converge, the incremental update after
the repairs of the route stage left 1 to 10 tracks again, because it reroutes only the nets that
the repairs touched (most of them hold buffers at the RAM pins). The overflow was on Metal3 and
Metal5 together, while Metal2 and Metal4 were under 30% used.

The tries below went from the placed layout of commit 158efd4 to global route; the overflow is
the stage's last figure in tracks over the derated capacity, the random seed is the placer's, and
setup is the slow corner's worst slack at the end of the stage for the first figure of a row.

==== =============================================================== =========== =========
try  change                                                          overflow    setup
==== =============================================================== =========== =========
15   layout of 158efd4                                               10          +0.949
16   placer swells cells where its own routes congest                1           +0.855
17   two more sites of padding on the code server's cells            10          +0.640
18   tries 16 and 17                                                 4           +0.704
19   try 16, placer judges routes with the stage's adjustments       13          +0.938
20   try 16 and a full route after the repairs, seeds 1, 2 and 3     0, 7, 12    +0.842
21   try 20 at placement density 0.50 and 0.55 (seed 1)              5, 0        +0.998
22   try 20, Metal3 derated to 35%, placer on the same adjustments,  0, 0, 2     +0.893
     seeds 1, 2 and 3
==== =============================================================== =========== =========

Try 22 (commit 8764c0c, seed 1, the placer's default) gave the placer the capacity that the router
will have, with Metal3 derated less because the server's wires are horizontal, and had it swell
the server's cells until its own routes fit; the route stage then routes the repaired netlist in
full rather than patching it. Three seeds gave 0, 0 and 2 tracks.

Two changes that the checks of that layout asked for then moved the placement again. The top's
side of the partition port budget missed by 0.162 ns at ``u_channel3/rst_n``: the reset pin of
the far partition sat a dozen buffers deep in the tree that the repairs had built for the whole
synchronized reset. Each partition's reset pin now has its own copy of the gate that drives it,
which the placer pulls towards the doorway. And seven nets (a clock leaf on Metal5 and six data
nets on TopMetal1) crossed the TDC, whose abstract obstructed only Metal1 to Metal4; it now
obstructs Metal5 and TopMetal1 as well, but for its pins and supply straps.

==== =============================================================== =========== =========
try  change                                                          overflow    setup
==== =============================================================== =========== =========
23   try 22 with the reset copies                                    1           +0.903
24   try 23 with the TDC obstructions                                5           +0.974
25   try 24, placer aims at 90% of the capacity, seeds 1, 2 and 3    0, 0, 1     +0.771
26   try 24, placer aims at 80% of the capacity, seeds 1, 2 and 3    0, 0, 2     +0.633
==== =============================================================== =========== =========

Try 25 is the one kept (commit 37a8128, default seed). The repairs after the tree add hold
buffers at the code RAMs' pins, so the placer leaves 10% of the capacity free for them; aiming at
80% gained nothing more and cost setup. Both global routes of the stage end clean:

::

    Total          2087698        400995           19.21%             0 /  0 /  0
    groute: slow setup WNS 0.771 TNS 0.000, hold WNS 0.176 TNS 0.000 ns
    groute: fast setup WNS 2.385 TNS 0.000, hold WNS 0.098 TNS 0.000 ns

Over three seeds each of tries 22, 25 and 26 the overflow was zero at 6 of 9, and never more
than 2 tracks, so the floorplan meets the aim at its default seed with little to spare. A
change to the code server or its RAMs may bring a few tracks back; the first things to try are
those of tries 16 to 26. The detailed router ends with no violation, and the layout closes with
margin:

::

    [INFO DRT-0199]   Number of violations = 0.
    finish: slow setup WNS 0.845 TNS 0.000, hold WNS 0.348 TNS 0.000 ns
    finish: fast setup WNS 2.431 TNS 0.000, hold WNS 0.113 TNS 0.000 ns
    finish: slow TDC clock pin at 1.959 ns, capture flops within 0.005 ns
    finish: utilization 43.3% (698090 um2 of cells over 1612075 um2 free)

The port-budget check on this layout gives +0.928 ns at ``u_channel3/rst_n`` on the top's side
and +2.144 ns on the partitions' side.

Pictures: ``doc/images/coruh_corr_congestion_p8.png`` (before, eight photons) and
``doc/images/coruh_corr_congestion.png`` (after, no edge over), both from
``make congestion-pictures`` or the same script. The router keeps the edges of an earlier route
in its congestion report when the last route of a stage ends clean, so the picture takes the
overflow from the stage's log and draws a report only when the log agrees with it.

Not run here
============

The tries were judged at global route, and only the last layout of each level was routed in
detail. Tries 16 to 26 ran in a scratch folder with copies of the stage scripts; only the changes of
tries 22 and 25 were committed. The whole sign-off and the project's checks of the last layouts are in the
run table.
