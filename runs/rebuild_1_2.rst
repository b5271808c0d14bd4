===================
Release 1.2 rebuilt
===================

Release 1.2's routed files must still come out of ``make`` byte for byte while the speed grade 8
work changes scripts that both grades use. ``runs/release_1_2.sha256`` holds the SHA-256 of the
DEF, netlist and GDS of the partition, release 1.1's top and ECO 1, nine files in all. It was
written by ``scripts/release_hashes.py`` from the build of the release run of commit 8423b4a
(run record "ECO 1", section Release run), which also checks them against that run's hand-off
manifest. ``make check-release-1-2`` rebuilds the three configurations (``make corr_channel
coruh_corr eco1``) and compares the nine files with the list.

Determinism
===========

Before the list was written, the nine files of the release run's build were compared with the
working build folder, an older rebuild of the same sources. All nine were equal, and the four GDS
and netlist files that the release run's hand-off manifest lists have the same hashes there. The
GDS writer puts no date into its files, and the flow repeats exactly at a fixed thread count (4 in
every build compared). Other thread counts were not tried.

Rebuild check
=============

A worktree at commit 696cec9, with an empty build folder, ran
``make -j2 THREADS=4 check-release-1-2``. Since the release, that commit has changed the
synthesis script (the partition's module name from ``PARTITION``), the top's sign-off
configurations (the partition's macro entry moved out of ``coruh_corr_common.toml``), and ECO 1's
script, which no longer sets a hold margin that it never used. Every stage ran, from synthesis to
the ECO's GDS, in 3 minutes 11 seconds, and the run ended with status 0.

::

    eco1: 466 cells added for 368 counter registers of 19 counters
    eco1: 0 cells of release 1.1 moved
    eco1: 871 nets routed again
    PASS release_hashes: 9 files equal release 1.2
    FAIL release_hashes: build/release_1_2_fault/build/coruh_corr_eco1/final.gds differs from release 1.2

The last line is the planted fault: a copy of the build in which one byte in the middle of ECO 1's
GDS is changed, which the comparison must fail on, and did, on that file alone.

========================== ==================== =======
file                       release 1.2 SHA-256  rebuild
========================== ==================== =======
corr_channel/final.def     e4f7a0d7...          same
corr_channel/final.v       6ea65ff6...          same
corr_channel/final.gds     deb79ed2...          same
coruh_corr/final.def       cc7238ba...          same
coruh_corr/final.v         52c66ee7...          same
coruh_corr/final.gds       dfee5de3...          same
coruh_corr_eco1/final.def  7364c112...          same
coruh_corr_eco1/final.v    f302a6d7...          same
coruh_corr_eco1/final.gds  af43d4aa...          same
========================== ==================== =======

Outside the make target, the same build was also compared with the release run's by hand. The
three synthesized netlists, the partition's abstract and its three timing views and the three
final databases were equal, and the sign-off extractions of both levels at every corner were
equal but for their date lines. So neither the changed synthesis script nor the moved macro
entries change anything that release 1.2 is built from.

Main has since gone on to commit 8f644ad, which adds the spare cells (off unless ``SPARE_PITCH``
is set), the placer seed hook, the speed grade's settings in the stage scripts and a testbench patch
of ECO 1 that takes the size. A scratch checkout of 8f644ad with commits c294150, dc13f0a and
696cec9 of this branch applied on top ran the same command from an empty build in 3 minutes 3
seconds, with status 0 and the same two lines (``PASS release_hashes: 9 files equal release 1.2``
and the planted fault's FAIL line). Its synthesized netlists, final databases, and the partition's
abstract and timing views were also equal to the release run's.

ECO 1's hold goal
=================

ECO 1's hold goal was release 1.1's 0.109 ns less the record's bound of 2% of the period. At
-0.041 ns it lay below the zero that the slack check already demands and could never bind. It is
now 0.089 ns, release 1.1's figure less 20 ps, about the fast-corner delay of one small gate
(the ``nor2_2`` on the worst hold path takes 0.021 ns). The ECO moves no cell and puts new gates
only in front of counter D pins, so a path of release 1.1 can lose hold slack only through its
rerouted wires. In the release run the worst hold path (``u_config_regs.peak_min_lag[5]`` to
``u_bus_west.out_peak_min_lag[5]``) was the same before and after the ECO and lost 1.3 ps.

In the same build, at commit 7fdc0e5, which sets the new floor, we ran
``make -j2 THREADS=4 SIGNOFF_JOBS=4 signoff-coruh_corr_eco1``, which signs off the partition first.
It took 50 minutes and ended with status 0.

::

    SIGNOFF PASS corr_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    PASS  frozen       6 of 6 items passed, 91 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS coruh_corr_eco1: 31 passed; not applicable: lock, rebuilt, faults

The hold goal's item reads ``0.10747 (at least 0.089)``, and setup ``0.94119 (at least 0.793)``.

Not run
=======

The check compares the routed files only and runs no sign-off. Of the sign-off runs, only the
partition's and ECO 1's were made in this build. Release 1.1's top was not signed off again, and
the hand-off and the project's checks on the layouts were not run. Lock is not applicable in this
worktree, which has no locked copy beside it. The speed grade's own files are not compared, since
it has no release yet.
