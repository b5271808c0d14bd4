=============
Speed grade 8
=============

Speed grade 8 is release 1.2's function at eight photons a sweep, 8.33 Mcounts/s per channel, and
is to be release 1.3. Its partition module is ``corr_channel_p8``, and its top keeps the name
``coruh_corr``. Both levels are built from release 1.2's stage scripts with the settings in
``grade8/corr_channel.env`` and ``grade8/coruh_corr.env`` (specification, section Speed grade 8).
This record follows the floorplan from its first derivation to the settled layout, and gives the
figures of the flow build and of its sign-off at both levels.

Overflow below is the global route's count of tracks over the derated capacity in its final
congestion report, one figure a placer seed, as ``scripts/route_overflow.py`` reads it. Seed 1 is
the flow's own. Tries on committed stages ran through ``make p8-seeds-partition`` and
``make p8-seeds-top``. Tries marked scratch ran the same stage scripts, with the setting shown in
the environment, from a scratch copy of the level's power-grid database, and no script of theirs is
kept.

Partition
=========

The first floorplan (commit 09d5149) derived the outline for 52% as the specification does,
without spares: a doorway of 396.0 um, with the 256 pins spread over all of it (x 720.8 to
1,084.6 um), and the placer's density at 0.55. One seed of three ended global routing with a track
of Metal4 over, at x 1,397 to 1,440 um and y 446 to 490 um. There the placer had packed
``peak_pick``'s comparators (the nets of ``u_peak_pick.u_detect``) into one dense cluster, whose
short vertical wires took 106 to 108% of the tightest gcells' tracks at seeds 1 and 2.

Routability-driven placement left the cluster where it was, and neither it nor a lower density
helped (1, 2, 0 and 1, 3, 0 tracks). One site of padding on either side of every cell spread the
cluster, and all three seeds routed with none over.
The padding was committed as ``PLACE_PADDING=1`` (commit 693331b). The kept partition (P5) adds
the doorway pins in release 1.2's row and the spare cells, with the outline sized for them, and
routes clean at all three seeds.

==== ================================================================ ========== ===========================
try  change                                                           overflow   note
==== ================================================================ ========== ===========================
P1   as derived: doorway 396.0 um, pins over the whole doorway,       1, 0, 0    the comparator cluster,
     density 0.55 (commit 09d5149)                                               106-108% at seeds 1 and 2
P2   P1 with routability-driven placement (scratch)                   1, 2, 0    the same spot
P3   P1 with a placement density of 0.50 (scratch)                    1, 3, 0
P4   P1 with one site of padding either side of every cell            0, 0, 0    tightest 93-98%, setup at
     (``PLACE_PADDING=1``, commit 693331b)                                       global route +1.106 to
                                                                                 +1.180 ns
P5   P4 with the pins in a 217.9 um row (``CHANNEL_PIN_SPAN``) and    0, 0, 0    kept (commit 9334b8d)
     spares every 175 um (``SPARE_PITCH``), the outline sized for
     them: doorway 401.8 um, partition 1,811.52 x 929.88 um
==== ================================================================ ========== ===========================

Top
===

The top kept release 1.2's rules: its 573.4 um spine, the code RAMs at the central channel and the
soft blockages in the channels. On the first partition (P1) five seeds routed clean (T1), but the
tightest gcells over ``code_ram1`` stood at 101 to 113%. When the padded partition (P4) came with
its new abstract and views, the top's synthesis went from 18,109 to 18,091 cells, and seed 1 ended
with a track over at the east end of the strip between the code RAMs (x 1,886 um, y 1,202 um), on
the code server's nets (T2).

The doorway pins were then held to release 1.2's row of 217.9 um from the doorway's west end
(T3), so that the west partitions' pins end about 80 um short of the code RAMs instead of over
them.
That moved the trouble to where the channel mouths meet the spine (x 1,807 to 1,880 um, y 1,159 to
1,303 um): there the register-port and scan nets cross the spine north to south, while the code
server's bus and the cells that spill out of the strip leave it eastwards. Seed 2 had 7 tracks
over. Moving the RAM pair 40 to 80 um west of the channel (T4, T5) only moved the overflow to the
RAMs' pin edges, where a gcell has 5 tracks. Continuing the channel's soft blockage across the
spine as a corridor (``TOP_CORRIDOR``, T6) cleared seeds 1 to 5, with 2 tracks left at seed 8
under a TopMetal1 strap in the strip, on the server's horizontal nets. Fewer via columns under the
TopMetal1 straps (T8) or strap pairs at 80 um instead of 40 um (T9) made the RAM pin edge worse at
every seed.

With the spares of the kept partition (T10) seed 1 had a track over at ``code_ram1``'s pin edge
(x 1,504.8 um). In that placement the registers of ``u_bus_west``, the repeater that feeds the
west partitions ``u_channel0`` and ``u_channel2``, sat at a median x of 2,004 um (10th to 90th
percentile 1,885 to 2,324 um), east of the code RAMs (x 1,041 to 1,826 um), while the west
doorways' pins lie at 741 to 959 um. Release 1.2's routed top has the same (median x 1,813 um).
The repeater takes the settings from ``config_regs`` (median x 2,471 um) and the sweep control
(2,638 um) as well as the code bus, and these pulled it east. So the 140-bit west code bus ran from
the server east to the repeater and back west along the whole strip. ``u_bus_east`` sat over the
east doorways already (median 2,606 um).

Holding each repeater in a region over the doorways that it feeds (``TOP_REPEATER_REGIONS``, T11)
cleared all ten seeds: ``u_bus_west`` is held to x 641.0 to 996.7 um and ``u_bus_east`` to
2,492.4 to 2,848.1 um, each over the spine's height less 10 um at either side. Without the
corridor (T12) seed 4 had 17 tracks over, so the corridor stays.

==== ============================================================ ============== ============== ===========================
try  change                                                       seeds 1 to 5   seeds 6 to 10  where
==== ============================================================ ============== ============== ===========================
T1   release 1.2's top rules on partition P1 (commit 09d5149)     0, 0, 0, 0, 0  \-             tightest 101-113% over
                                                                                                ``code_ram1``
T2   partition P4 (commit 693331b), same rules                    1, 0, 0, 0, 0  \-             x 1,886, y 1,202 um, the
                                                                                                strip's east end
T3   T2 with the pins in a 217.9 um row                           0, 7, 0, 0, 0  0, 0, 1, 0, 0  the channel mouths
                                                                                 (scratch)
T4   T3 with the RAM pair 60 um west of the channel (scratch)     2, 2, 2, 2, 2  \-             RAM pin edges,
                                                                                                x 1,360.8 um
T5   T3 with the pair 40 um or 80 um west (scratch)               2, 3, 2, 2, 2  \-             RAM pin edges, or east of
                                                                  or 1, 0, 0,                   the channel at x 1,922 um
                                                                  0, 0
T6   T3 with the corridor (``TOP_CORRIDOR``, scratch)             0, 0, 0, 0, 0  0, 0, 2, 0, 0  seed 8 at x 1,793 to
                                                                                                1,800 um in the strip
T7   T6 with the pair 80 um west (scratch)                        0, 0, 0, 0, 1  \-
T8   T6 with the straps' via stacks held to 2 columns (scratch)   2, 2, 2, 2, 2  2, 2, 2, 2, 2  RAM pin edge
T9   T6 with TopMetal1 strap pairs every 80 um (scratch)          2, 2, 1, 2, 1  2, 2, 2, 2, 2  RAM pin edge
T10  T6 with spares every 175 um, on partition P5                 1, 0, 0, 0, 0  \-             ``code_ram1``'s pin edge,
                                                                                                x 1,504.8 um
T11  T10 with each repeater over its doorways                     0, 0, 0, 0, 0  0, 0, 0, 0, 0  kept (commit 9334b8d),
     (``TOP_REPEATER_REGIONS``)                                                                 setup at global route
                                                                                                +0.804 to +1.199 ns
T12  T11 without the corridor (scratch)                           0, 0, 0, 17, 0 0, 0, 0, 0, 0  corridor kept
==== ============================================================ ============== ============== ===========================

The same two causes lie behind release 1.2's own miss at five seeds (pending
``top_route_five_seeds``: 0, 1, 0, 0 and 9 tracks at the west corner of ``code_ram1``'s pin edge):
its west doorway pins reach over the code RAMs (885 to 959 um against the RAMs' west end at
895 um), and its west repeater sits east of the RAMs. Release 1.2 stays as it is.

Kept setting
============

These are the grade's settings where they differ from release 1.2's, each with its reason.

============================ ========== =======================================================
setting                      level      reason
============================ ========== =======================================================
``CHANNEL_DIE_ASPECT=1.5``   partition  the partition widens until four partitions and release
and ``CHANNEL_DIE_SPINE``               1.2's spine of 573.4 um make a 1.5:1 die
``PLACE_PADDING=1``          partition  spreads ``peak_pick``'s comparator cluster (P1 to P4)
``CHANNEL_PIN_SPAN=217.9``   partition  every pin keeps its release 1.2 place, and the west
                                        doorways end short of the code RAMs (T3)
``SPARE_PITCH=175``          both       a spare group at each point of a 175 um grid that has
                                        room, sized into the partition's outline (the nearest
                                        group is up to 157 um from a cell of the partition and up
                                        to 973 um from one of the top, run record "ECO 2")
``TOP_SPINE=573.4``          top        release 1.2's spine with its 254 um strip
``TOP_CORRIDOR=1``           top        keeps logic off the crossing of the register-port and
                                        scan nets at the channel mouths (T6, T12)
``TOP_REPEATER_REGIONS=1``   top        the west code bus no longer runs the strip twice (T11)
============================ ========== =======================================================

Flow build
==========

The grade's flow build is the layout that ``make`` builds at commit 9de8ccb, whose layout inputs
(RTL, stage scripts, constraints and ``grade8/``) are those of commit 9334b8d. It was built at 8
threads, and its seeds at 4, through ``make p8-seeds``. From the logs:

::

    floorplan: spare cells take 0.52% of the free area
    floorplan: doorway 401.8 um for a 1.50:1 die with a 573.4 um spine
    floorplan: cell area 572753 um2 with scan, core 1807.5 x 921.2 um
    floorplan: 256 pins from x 720.8 to 938.6 um
    spares: 34 groups of 9 cells and 4 tie cells on a 175 um grid (10 x 5 points), 442 cells, listed in build/corr_channel_p8/spare_cells.tsv
    finish: slow setup WNS 1.055 TNS 0.000, hold WNS 0.304 TNS 0.000 ns
    finish: fast setup WNS 2.520 TNS 0.000, hold WNS 0.092 TNS 0.000 ns
    finish: utilization 52.0% (646447 um2 of cells over 1243971 um2 free)

    floorplan: die 3703.7 x 2472.1 um
    place: 201 cells of u_bus_west held to x 641.0 to 996.7 um
    place: 201 cells of u_bus_east held to x 2492.4 to 2848.1 um
    spares: 52 groups of 9 cells and 4 tie cells on a 175 um grid (21 x 14 points), 676 cells, listed in build/coruh_corr_p8/spare_cells.tsv
    finish: slow setup WNS 1.020 TNS 0.000, hold WNS 0.377 TNS 0.000 ns
    finish: fast setup WNS 2.565 TNS 0.000, hold WNS 0.104 TNS 0.000 ns
    finish: utilization 32.5% (580038 um2 of cells over 1784356 um2 free)

    overflow by seed: 0, 0, 0
    overflow by seed: 0, 0, 0, 0, 0

========================================= ============================ ===============================
figure                                    ``corr_channel_p8``          ``coruh_corr``, grade
========================================= ============================ ===============================
synthesized cells (flow's report)         21,699, 6,625 registers      18,090, 5,462 registers
placed standard cells, fill left out      28,996                       29,225, besides 4 partitions,
                                                                       2 code RAMs and the TDC
spare groups (cells)                      34 (442)                     52 (676)
cell area, utilization at finish          646,447 um2, 52.0%           580,038 um2, 32.5%
die                                       1,811.52 x 929.88 um         3,703.68 x 2,472.12 um
setup, slow corner                        +1.055 ns                    +1.020 ns
hold, slow corner                         +0.304 ns                    +0.377 ns
setup, fast corner                        +2.520 ns                    +2.565 ns
hold, fast corner                         +0.092 ns                    +0.104 ns
overflow by seed                          0, 0, 0                      0, 0, 0, 0, 0
setup at global route by seed             +1.101, +1.181, +1.051 ns    +0.959, +0.965, +1.037,
                                                                       +1.199, +0.804 ns
========================================= ============================ ===============================

Setup and hold are the finish stage's, on the router's own extraction. The top's die is
9,155,942 um2 at 1.4982:1. Its ECO stage found the fast corner's hold at +0.072 ns, under its
0.1 ns margin, and inserted 403 hold buffers, which brought it to +0.104 ns with 798 nets routed
again. The TDC's clock pin stands at 2.417 ns (slow) and 1.110 ns (fast), with the capture flops
within 0.002 ns of it at both corners. Against the first flow build (commit 693331b) the outline
changed as below.

==================================== ============================ ============================
figure                               first flow build (693331b)   flow build (9de8ccb)
==================================== ============================ ============================
doorway                              396.0 um                     401.8 um
doorway pins                         x 720.8 to 1,084.6 um        x 720.8 to 938.6 um
partition die                        1,805.76 x 926.10 um         1,811.52 x 929.88 um
partition utilization                51.7% at global route        52.0% at finish
die                                  3,692.16 x 2,464.56 um       3,703.68 x 2,472.12 um
top utilization                      31.3% at global route        32.5% at finish
west repeater, median x              east of the code RAMs        924 um, over its doorways
==================================== ============================ ============================

Partition sign-off
==================

``signoff run signoff/corr_channel_p8.toml -j 4 --out build/signoff/corr_channel_p8`` read the
flow build's partition (its final DEF has the SHA-256 that the finish log wrote,
8954d11a...). The verdict is FAIL, on the record check alone: 28 checks passed, five were not
applicable (frozen, rebuilt, levels, goals, faults), and record ended in an error,
``runs/signoff.csv has no row for corr_channel_p8: run once with --record, and commit it``. The
grade's partition has no recorded figures yet, so that check can pass only once a recording run
has written them.

======================================= =============================================
figure                                  sign-off of the flow build's partition
======================================= =============================================
testbench, through the top              9 runs passed, 8.333 Mcounts/s, 333 and 342
                                        cycles
gate-level runs                         9 on the synthesized and 9 on the final
                                        netlist, all passed
line and branch coverage                100% (551 of 551), 99.3% (135 of 136)
mutants caught, all and control         29 of 30, 17 of 20
equivalence                             6,625 of 6,625 registers, 62 of 62 outputs
cells, buffers and ties aside           20,361 (synthesis 21,695, placed 28,996)
setup, func, slow / typ / fast          +1.012 / +1.982 / +2.497 ns
hold, func, slow / typ / fast           +0.316 / +0.162 / +0.081 ns
clock skew, port skew (slow), slew      0.137 ns, 0.065 ns, 59 ps
power, workload, typical                28.23 mW
static drop, ``VDD`` and ``VSS``        0.041% and 0.027% (limit 1%)
wire length, vias                       1,817,036 um, 231,825
DRC, LVS, antennas                      0 markers of 862 rules, clean (92,637
                                        instances, 29,288 nets, 258 ports), 0 nets
sign-off utilisation_pct                61.9% (macros counted as used)
======================================= =============================================

The sign-off names the surviving mutants: bit 9 of ``inner_left`` in ``peak_detect`` stuck at 0
(all modules), and no reset on ``readback_enable_q`` and on ``sweep_start_q``, and the condition
that loads ``pick_min_lag`` inverted (control logic). They are of the kinds that the verification
plan explains (section Mutants). The partition's 28.23 mW
stands against the 28 mW that the specification estimated, and its drop against 0.03%.

Top sign-off
============

``signoff run signoff/coruh_corr_p8.toml -j 4 --out build/signoff/coruh_corr_p8`` read the flow
build's top, with the partitions by their views. The verdict is FAIL on two items: record, which
ended in the same error as the partition's (``runs/signoff.csv has no row for coruh_corr_p8``),
and levels, which fails because the partition's report says FAIL. The other 29 checks passed,
three were not applicable (frozen, rebuilt, faults), and the three goals passed: 8.333 Mcounts/s
against at least 8.3, 333 cycles against at most 384, and a die of 9,155,941 um2 against its goal
of the derived outline.

======================================= =============================================
figure                                  sign-off of the flow build's top
======================================= =============================================
testbench                               15 items passed, 8.333 Mcounts/s, 333 and 342
                                        cycles
line and branch coverage                99.4% (1,436 of 1,444), 98.8% (492 of 498)
mutants caught, all and control         28 of 30, 19 of 20
cells, buffers and ties aside           17,052 (synthesis 18,083, placed 29,225)
setup, func, slow / fast                +1.013 / +2.604 ns
hold, func, slow / fast                 +0.354 / +0.088 ns
setup, shift, slow                      +4.926 ns
clock skew, slew                        0.175 ns, 64 ps
power, workload, typical                136.2 mW, each partition at its 28.23 mW
static drop, ``VDD`` and ``VSS``        0.111% and 0.119% (limit 2%)
wire length, vias                       3,020,596 um, 239,145
DRC, LVS, antennas                      0 markers of 862 rules, clean (132,865
                                        instances, 28,737 nets, 179 ports), 0 nets
sign-off utilisation_pct                84.7% (macros counted as used)
======================================= =============================================

The surviving mutants are of the kinds that the verification plan explains: no reset on
``out_sweep_start`` in the east bus repeater, ``carry_left_missing`` inverted in channel 2, and
``has_start[7]`` inverted as a condition in channel 1. The top's own instances draw
136.2 - 4 x 28.23 = 23.3 mW, against the 24 mW that the specification estimated. The sign-off's
figure for ``VDD_TDC`` is 0, since the TDC's view carries no power.

Recording run
=============

A fresh clone of commit 20a7d85 with an empty build folder ran ``make check-release-1-2
THREADS=4``, which rebuilt release 1.2's partition, release 1.1's top and ECO 1 and found their
nine routed files equal to release 1.2's, and failed on its planted byte as it should (3 minutes).
It then ran ``make signoff-corr_channel_p8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 THREADS=4``
(39 minutes with the build), and, once the partition had passed, built the top and ran
``signoff run signoff/coruh_corr_p8.toml -j 4 --record`` (about 48 minutes), beside other work on
the machine. The recorded figures are committed in ``runs/signoff.csv`` (commit cb36fa8)::

    SIGNOFF PASS corr_channel_p8: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS coruh_corr_p8: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check has nothing to compare in a clone outside the workplace, and the record check only
writes figures in a recording run. The figures equal those of the flow build's sign-off at both
levels: setup +1.012 and +1.013 ns, hold +0.081 and +0.088 ns, 28.2 and 136.2 mW, 8.333 Mcounts/s,
333 and 342 cycles.

Release run
===========

A fresh clone of commit cb36fa8, which holds the recorded figures, ran with an empty build folder
``make check-release-1-2 THREADS=4`` (4 minutes, release 1.2's nine files equal, the planted byte
failed), then ``make -j2 signoff-p8 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 THREADS=4`` (59
minutes: both levels from RTL to GDS, both sign-offs with the release bars, ``make p8-seeds`` and
``make p8-checks``) and ``make handoff-p8 THREADS=4`` (3 minutes), each with status 0::

    SIGNOFF PASS corr_channel_p8: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS coruh_corr_p8: 30 passed; not applicable: lock, frozen, rebuilt, faults
    overflow by seed: 0, 0, 0
    overflow by seed: 0, 0, 0, 0, 0
    PASS setup func slow: WNS 1.011 ns, TNS 0.000 ns
    PASS hold func fast: WNS 0.018 ns, TNS 0.000 ns
    PASS top_side func slow: worst margin +1.490 ns at u_channel3/rst_n (into the partition)
    PASS partition_side func slow: worst margin +1.945 ns at u_channel3/peak_right[12] (out of the partition)
    PASS tdc_drop: 0.67 mV, 0.056% of 1.2 V at 9.6 mW (limit 2%)

The partition's record check passed 17 of 17 figures and the top's 18 of 18, so the release run
repeats the recording run within the record's bounds; every figure printed was the same. Every
project check passed and every planted fault failed with its own item's line, as in the run record
"Project checks on speed grade 8". ``make handoff-p8`` wrote 34 files and the manifest into
``build/handoff_p8`` and passed its checks and bad copies. As at release 1.2, the sign-off's DRC
left out the kit's extra rules at the release bars. Release 1.3 is commit cb36fa8.

Not run here
============

- The ``VDD_TDC`` drop and the flat timing are the project's own checks; the sign-off times the
  top with the partitions' timing views.
- Density rules and metal fill, at either level.
- Seeds 6 to 10 of the kept setting were routed in try T11 only, not again in the clean runs.
- ``make signoff`` of release 1.2's three configurations was not run again; ``make
  check-release-1-2`` shows their layouts unchanged, byte for byte.
