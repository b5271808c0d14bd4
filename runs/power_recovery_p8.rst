===============================
Power recovery of speed grade 8
===============================

Release 1.6 is the second step of the grade's power recovery. It keeps release 1.5's function,
die, outline and signal pins, and cuts the power of the photon stream at the causes that the split
of release 1.3 names (run record "Power split of speed grade 8"): clocks that run while their unit
has no work, and accumulator reads and writes in a middle sweep whose batch is empty. The locked
goals are 90% of release 1.3's stream power, 72.23 mW a partition and 316.19 mW for the block.
Release 1.6 draws 55.83 mW and 243.60 mW, and 60.56 mW and 265.79 mW with every RAM at its access
counts. The figures below come from the working build at commit 5673ebe, whose layouts the release
run rebuilt byte for byte and whose sign-off figures it recorded unchanged (section Release run),
except where the text names another run.

The changes
===========

The sources are release 1.5's with two patches, ``p8lp/power_partition.patch`` and
``p8lp/power_top.patch``, which the levels apply when they build release 1.6. ``LP_RELEASE=1.5``
still builds release 1.5 as released (``make check-release-1-5``). Every gate is an instance of
``clock_gate`` (the kit's ``sg13g2_slgcp_1``) with ``scan_en`` as its test enable, and follows the
plan's gate enables (section Power recovery): the same-cycle OR of the unit's held state and every
strobe that brings it work, one edge past the last work, and open while reset is asserted.

====== ============================================ ================================================ ==========
change cause in the split                           what was built                                   registers
====== ============================================ ================================================ ==========
1      partition clocks run in the code load,       root gate of the partition's core, held open by  6,447
       20.3 mW a partition with no work             the doorway's ``sweep_start``, ``code_valid``
                                                    and ``readback_enable`` registers and a
                                                    160-cycle tail; 191 doorway registers stay on
                                                    the free-running clock
2      ``peak_pick`` clocked in every cycle, works  gate at its root, open while a last sweep's      1,217
       only in a window's last sweep                blocks are in its pipeline or a result is
                                                    pending
3      1,888 ungated registers in the top's units   gates at the roots of ``code_server``'s photon   1,618
                                                    and access path, ``config_regs``' settings and
                                                    each counter, each repeater's bus data,
                                                    ``peak_refine`` and ``echo_out``; 277 relay,
                                                    access and select registers stay ungated
4      7 of the stream's middle sweeps have an      no read or write in a middle sweep whose batch   \-
       empty batch and still read and write all     is empty, the skip carried with each request to
       16 RAMs                                      its write
5      leaf buffers of the gated units              the trees below the gates of changes 1 to 3,     \-
                                                    built by the tree builder
====== ============================================ ================================================ ==========

The register counts come from the clock report of the routed levels (gated registers of the
partition) and from the RTL (the top's units, and ``peak_pick`` from its synthesized cells). The
core reset's gate in ``reset_sync`` became the kit's OR cell, because the enables take the reset as
data and synthesis otherwise built the gate as a NOR and an inverter, which the top's reset-tree
planning could not follow. The planning now also takes an inverter that feeds only logic as a load
of the tree, and release 1.3's top rebuilds byte for byte with it.

The partition's outline is frozen, and the first layout of release 1.6's partition came out 3.4 um
wider and 3.8 um taller than release 1.3's, since the floorplan sizes the die from the cell area.
``p8lp/corr_channel_1_6.env`` now keeps release 1.3's die (1,811.52 x 929.88 um), and
utilization is 51.8% against 52%.

Power
=====

Sign-off and studies, typical corner (mW). The stream is the sign-off's own window, the code load
and the whole run the study configurations ``*_p8lp_load`` and ``*_p8lp_whole``, each top study
with its partitions at the figure that ``scripts/power_macro.py`` writes from the partition's study.
The access-count reading replaces the sign-off's memory figure with each RAM's reads, writes and
clock edges times the kit's energies (``make power-access``, run record "Power reporting of the
spin").

======================== ============ ============ ============ ===================
level, window            release 1.3  release 1.5  release 1.6  goal
======================== ============ ============ ============ ===================
partition, stream        80.26        80.72        55.83        72.23
partition, by accesses   80.34        80.79        60.56        72.30
block, stream            351.33       352.21       243.60       316.19
block, by accesses       354.90       355.79       265.79       319.41
partition, code load     20.30        20.85        1.72         \-
block, code load         103.48       104.84       16.45        51.74 (half of 1.3)
partition, whole run     28.23        28.76        9.71         \-
block, whole run         136.25       137.49       50.31        \-
======================== ============ ============ ============ ===================

The goals by accesses are 90% of release 1.3 read the same way. They stand a little above the
issue's rough 79.6 and 352.1 mW, because the reading also counts the RAMs' other pins, leakage and
outputs. The access-count reading had to be corrected for gated RAM clocks: it spread an enable's
duty over the clock edges that came, and a RAM behind the partition's root gate sees edges only
while the gate is open. Over the whole run that read 2,181 reads an accumulator RAM instead of
9,728. The enables are registered behind the same gate, so their duties are now taken as shares of
the open time (``scripts/power_reports.py``). Over the stream the gate is open nearly throughout
and the reading moved from 4,028 to 4,035.

The split by change (``make power-split``, generated in ``power_split_p8lp_tables.rst``) gives the
measured saving of each change against the plan's estimate, in mW of the block:

============================================ ============ ============ ============ ============
change                                       stream, plan stream       whole, plan  whole
============================================ ============ ============ ============ ============
1. partition root gate                       0            in 2 to 5    63           59.37
2. ``peak_pick`` gate                        25           30.82        6.5          6.58
3. top units' gates                          7            6.21         10           7.77
4. skip of an empty middle sweep (accesses)  23           23.46        7            6.96
5. leaf buffers of the gated units           12           13.87        8            5.80
============================================ ============ ============ ============ ============

In the code load, change 1 takes 76.50 mW of the block and change 3 8.59 mW. The sign-off reads
the memories lower than the accesses do wherever an enable is low for part of the time, so its own
stream saving (108.61 mW) is larger than the access reading's (90.17 mW). Only the second is
claimed. Release 1.5 to 1.6 also saves 15.64 mW in the stream in units that no change names. Its
largest parts are in the partition: logic outside the named units (1.5 mW a partition), the batch
slots (0.9 mW), repair and hold buffers (0.8 mW) and the read-modify-write lanes (0.5 mW). The
split does not say why, and no cause is claimed.

Drop at the stream's power (sign-off ``ir``): top 0.109% on ``VDD`` and 0.118% on ``VSS``,
against 0.138% and 0.148% in release 1.5, and the partition 0.031% and 0.032%. ``VDD_TDC`` reads 0% because the TDC's view carries
no power (run record "Power reporting of the spin").

Cost
====

================================ ================ ================ ================ ================
figure                           partition 1.5    partition 1.6    top 1.5          top 1.6
================================ ================ ================ ================ ================
synthesized cells                21,695           22,221           18,136           18,106
cell area (um2)                  644,010          644,340          565,875          569,090
clock gates                      32               34               100              125
slow setup (ns)                  +0.876           +1.176           +1.358           +1.030
fast hold (ns)                   +0.064           +0.066           +0.090           +0.088
================================ ================ ================ ================ ================

The partition's worst slow setup path is now the accumulator RAM's read data into its register
(+1.176 ns), and its reset recovery, the worst path of release 1.5, has +1.266 ns. The top's is
the TDC capture into a photon queue (+1.030 ns). The clock report (``make clock-report``, part of
``make p8lp-checks``) reads the trees of the routed levels with the sign-off's extraction:

========================= ========================= ========================= =====================
level, corner             insertion (least, mean,   gated / ungated           worst gate enable,
                          most, ns)                 registers                 setup / hold (ns)
========================= ========================= ========================= =====================
partition, slow           1.466, 1.534, 1.584       6,447 / 191               +1.284 / +1.369
partition, fast           0.603, 0.649, 0.710       6,447 / 191               +2.590 / +0.524
top, slow                 2.405, 2.548, 2.637       4,684 / 687               +1.119 / +0.989
top, fast                 1.046, 1.101, 1.164       4,684 / 687               +4.774 / +0.364
========================= ========================= ========================= =====================

The root gate adds about 0.22 ns to the partition's slow insertion (release 1.5: mean 1.318 ns),
which its timing views carry, and the top's tree lands the partitions' registers with its own
(mean 2.548 ns). The doorway budgets hold with +0.199 ns on the top side (at
``u_channel2/peak_valid``) and +1.221 ns on the partition side, and the TDC's capture flops lie
within 0.010 ns (slow) and 0.006 ns (fast) of its clock pin, against the 0.5 ns limit and the
0.15 ns target. Port budgets now take the clock at the registers' own clock pins (run record
"Clock and timing reports of release 1.5"), which on release 1.5 gave +0.145 ns on the top side, not the
+1.526 ns reported before.

Hold in shift mode spreads between the flow and the sign-off as in functional mode, within 0.1 ps
on releases 1.3 and 1.5 (``make hold-spread``). On release 1.6's layouts (``make hold-spread
SPREAD_RELEASE=1.5``, which selects the spin's levels, in the release clone at 456adc4) the 10 ps
margin covers every endpoint in both modes: at most +7.5 ps at the partition's registers, +6.1 ps
at the top's, +3.1 ps at ports and +2.3 ps at the partitions' pins, and the RAM pins at most
+9.5 ps against their 0.1 ns. On release 1.5's top it did not cover 65 output ports and one
partition scan input (up to 20.7 ps), which the sign-off reads with more slack than the flow.

Function and the review rows
============================

The locked bench passes at RTL and on both netlists of both levels (sign-off ``bench`` and
``gatesim``, 18 and 24 items), with the window latency at 333 and 342 cycles and the rate at
8.333 Mcounts/s. Coverage and mutants pass at both levels. The spin's own bench has twelve runs (``gated_resets`` from two random starts),
six of them new for the review rows:

======= ================================================ =============================================
row     run                                              faulty enable that makes it fail
======= ================================================ =============================================
P6      ``stopped_readback``, and the locked workload,   relay registers gated with their unit
        latency, windows and registers runs on both
        netlists
P7      ``single_photons``                               server enable one cycle late, or on queued
                                                         photons alone
P8      ``final_frame``, ``dropped_windows``             enables without their strobes, and closing at
                                                         the edge that clears a pulse
P9      ``consecutive_closes``                           ``peak_pick``'s enable as one flag
P10     ``refused_access``                               ``access_error`` behind the settings' gate
\-      ``gated_resets``                                 a reset that needs a clock behind a closed gate
======= ================================================ =============================================

``make p8lp-gate-faults`` plants each fault by exact text replacement in a copy of release 1.6's
sources and requires its run to fail. All 15 faults were caught at commit 9ec4477, with
``scripts/gate_faults.py`` run in four parts side by side (the make target runs them in one), each
by a failed check of its run: for example P6's sweep delay line gated with the server gives "0
records after 1536 cycles, expected 16", and P8's drop pulse behind a closing gate reads
``WINDOWS_DROPPED`` as 31 instead of 1. The spin's bench passed in full on release 1.6's RTL (12 runs,
15 items). ``make p8lp-bench-gates`` ran it, short, through the sign-off's gate-level check in the
release clone at commit ea35f1c, before the last change to ``single_photons`` and
``gated_resets``: ``gatesim`` passed 22 of 22 items at both levels (each netlist from four starts),
with the partition's netlist in all four places of the top's bench. Its mutants, drawn over the
spin's runs alone, caught 20 of 30 and 13 of 20 in the partition, below the bars, since these runs
aim at the gates and not at the peak logic (survivors in ``peak_detect``). The top's mutant draw was
stopped unfinished to free the machine for the faults. A later gate-level run of the final
twelve-run bench passed ``gatesim`` 24 of 24 on the partition (coverage 96.5% of lines and 95.1%
of branches, mutants 20 of 30 and 13 of 20), and its top run did not finish.

Equivalence
===========

``make p8lp-gate-equiv`` proves release 1.6's netlists and its changed units against release 1.5's
RTL from reset with ``scan_en`` at 0 (run record "Equivalence of release 1.6 with release 1.5"). Of
its 17 proofs, 12 passed and 5 ended undecided, so the target fails, as it must. Both levels'
netlists equal their own RTL, and ``config_regs``, ``echo_out``, ``peak_refine``, the bus repeater,
``reset_sync`` and ``channel_ctrl`` with the skip held off equal release 1.5's. The partition
against release 1.5 differs at the accumulator RAMs' read enable in a skipped sweep, as expected.
The partition's two gates, its code-bus check, ``channel_ctrl`` with ``peak_pick`` together,
``code_server`` with its code RAMs and the whole top are undecided, because a register behind a
closed gate keeps a value that release 1.5 overwrites and that is never read before its next
write, which the checker could not show. The bench runs named in that record cover them. A copy of
``echo_out`` whose enable lacks ``rec_push`` fails the proof.

Release run
===========

A clean clone at commit 5673ebe beside the locked limits, build folder empty, ``THREADS=8`` for the
layouts:

============================================ =================== ==========================================
step                                         time from the start result
============================================ =================== ==========================================
``make check-release-1-2`` to ``-1-5``       0 to 409 s          every release rebuilt byte for byte, each
                                                                 check failing on its planted byte; release
                                                                 1.5 for the first time in a clean clone
both levels to GDS, extraction, views        409 to 580 s        DEF, netlist and GDS of both levels equal
                                                                 the working build's
partition ``--record``                       580 to 1,754 s      SIGNOFF PASS, 29 checks, lock applied
top ``--record``, studies beside it          1,754 to 3,289 s    SIGNOFF PASS, 31 checks (frozen 4 of 4,
                                                                 goals 4 of 4); studies 9.71 / 50.31 mW
                                                                 whole run, 1.72 / 16.45 mW code load
``make p8lp-seeds``                          beside the records  0, 0, 0 and 0, 0, 0, 0, 0 tracks over
============================================ =================== ==========================================

The recorded figures were committed as a9a81b2, release 1.6. At that commit ``--release`` gave
SIGNOFF PASS at both levels: the partition with 30 checks, record 17 of 17 and goals 1 of 1, and
the top with 32 checks, record 18 of 18, frozen 4 of 4, levels 1 of 1 and goals 4 of 4 (28 minutes
for both). ``make handoff-p8lp`` then built and checked ``build/handoff_p8lp``, the supply pins of
its abstract included, and ``make p8lp-checks`` passed in the same clone with every planted fault
(flat timing at both corners in both modes, port budgets, the TDC's clock and capture, the drop of
both supplies, scan through every chain with ``READ_CLEARS`` required, four-state, floorplan and
layout checks, the strict antenna deck at both levels, the clock report, and the spin's bench as
it stood before its six new runs). ``make check-power-macro`` could not run there, because it also
checks release 1.3's study pairs, whose studies the clone did not run. The two pairs of release 1.6
were checked with ``scripts/power_macro.py check`` and agree (9.705 and 1.721 mW).

What was not run
================

A stuck code-bus valid, left by a server enable without ``code_valid``, passes the locked bench,
because the partitions rewrite the same slot with the same beat. No run checks that each valid
pulse falls. The skip of an empty sweep shows only at the RAM pins, which no bench may read, so a
mutant that disables it survives at the partition's sign-off (survivor 108). Glitch power, other
corners than the typical and the TDC's own supply current were not measured.
