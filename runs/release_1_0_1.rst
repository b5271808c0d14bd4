=============
Release 1.0.1
=============

Release 1.0.1 keeps the RTL and the floorplan of release 1.0 and changes how the hierarchy is
timed and handed off. Flat timing, the TDC clock check, the port budgets and the timing views of
both levels read each level's sign-off extraction at their corner (run record "Flat timing with
corner parasitics"), the top's last repair keeps 0.1 ns of hold instead of 0.05 ns, the TDC
abstract gives its inputs an antenna gate area, the hand-off SDC files are flat and stand alone,
and every project check runs in the team's layout tool with a planted fault for each of its
items (run record "Project checks in the layout tool").

Recording run
=============

A fresh clone of commit f7d2d03, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 THREADS=4``. It ended with status 0 after
66 minutes, with other jobs on the machine.

::

    SIGNOFF PASS corr_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 2117 s
            note: density was not checked
    PASS  mutants      3 of 3 items passed, 2426 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coruh_corr: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's layout and figures are those of release 1.0, so its rows in runs/signoff.csv did
not change. The top was laid out again, because its synthesis reads the partition's slow view,
which now comes from the slow extraction.

============================ ============ ==============
figure                       release 1.0  release 1.0.1
============================ ============ ==============
top setup, slow              +0.781 ns    +0.894 ns
top hold, fast               +0.094 ns    +0.101 ns
flat setup, func, slow       +0.803 ns    +0.903 ns
flat hold, func, fast        +0.104 ns    +0.082 ns
flat setup, shift, slow      +4.867 ns    +5.922 ns
port budget, top side        +0.758 ns    +1.155 ns
port budget, partition side  +2.144 ns    +1.995 ns
top power                    142.4 mW     142.5 mW
top synthesized cells        25,116       25,101
top cell area                698,090 um2  702,378 um2
============================ ============ ==============

Release 1.0's flat and budget figures were read with the flow's nominal SPEF, those of 1.0.1 with
the corner extraction. The worst flat hold path at the fast corner is a scan path inside a
partition (``u_batch_slots.g_slot[3].g_bank[1].code_high[36]``), as on the release 1.0 layouts
with the corner extraction. The top-side budget is no longer set by the reset into the
partitions but by the code bus into channel 0. The top's own hold rose with the repair's margin
(415 hold buffers in the ECO), although the sign-off's extraction alone took 0.07 ns from it.

Every project check passed: flat timing in func and shift at both corners, the TDC capture, ring,
supply (0.60 mV, 0.050%) and clock (0.007 ns slow, 0.002 ns fast), the port budgets, the top's
layout and floorplan checks, the routed partition's 52.2% utilization, scan shift through all
eight top chains and four partition chains, both corners of the partition's clock tree, the
four-state simulation and the strict antenna deck on both GDS files. Every planted fault gave
the FAIL line that its rule expects.

Release run
===========

Release 1.0.1 is commit 093afaf, which holds the figures above and the documents that give them.
A fresh clone of it, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 THREADS=4`` and then ``make handoff`` in
the same build. The sign-off and the project's checks took 46 minutes and ended with status 0,
and the hand-off took 2.5 minutes more and ended with status 0.

::

    PASS  drc          3 of 3 items passed, 468 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS corr_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 747 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS coruh_corr: 31 passed; not applicable: frozen, rebuilt, faults

So ``signoff run signoff/NAME.toml --release`` gave SIGNOFF PASS on each level, and its record
check found every figure within its bounds of the recording run. Every project check passed again
and every planted fault failed as it should. At a release of this size the sign-off leaves out
the kit's extra DRC rules and density; the extra rules ran and passed at both levels in the
recording run, whose layouts are the same.

``make handoff`` wrote the hand-off folder with its manifest of 34 files, all from commit 093afaf.
Each of the twelve flat SDC files read back with the same clocks, port paths and endpoint slacks
as its sources (30,170 to 40,131 report lines each), and the slow func file without the TDC's
hold derate failed that comparison. The view checks passed (``check_views: 0 failed``), and each
of the eight planted bad copies failed its own check, the SDC file with a ``source`` line and the
one with an unresolved instance among them.

Not run here
============

Density rules and metal fill were not run, and are left to chip integration. The TDC is a black
box in DRC and LVS, and its figures rest on the views written from its data sheet.
