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
