=====
ECO 1
=====

ECO 1 adds a clear to the top's event counters, as a functional ECO on release 1.1's routed top.
A register write to a counter's address clears it, and an event in the cycle of the clear counts
after it (interface specification, section Registers; design review, section ECO 1). Release
1.1's RTL, constraints and layout scripts are unchanged, and ``make`` still builds its routed top,
byte for byte the same DEF, netlist and GDS as in the release run of commit 8f66beb. The patches
of ``eco/`` are applied to a copy in ``build/coruh_corr_eco1/src``, which is synthesized with the
top's script for the equivalence check, and ``flow/coruh_corr/eco1.tcl`` makes the change on the
routed database.

The patch
=========

``eco/rtl.patch`` changes ``config_regs`` alone (34 lines added, 8 removed): a clear for each of
the 19 counters, decoded from the plain register write and its address, and the counters' next
state under it. ``eco/tb.patch`` adds the counter_clear run, a tail of the registers run that
writes every counter, and the double-close case of the latency run (648 lines added, 2 removed).
Synthesis of the patched RTL gives 18,132 cells, 550 more than release 1.1's 17,582.

The ECO script reads release 1.1's routed top and the sign-off extraction of each corner, then
adds the logic gate by gate, finding every register by name. A shared decoder takes
``acc_valid``, ``acc_write`` and the address from the register bridge's registers (52 cells). Each
counter gets a clear from it and a buffer for each eight of its registers (46 buffers), and each
counter bit a gate in front of its D pin: a ``mux2`` on bit 0, which takes the event under the
clear, and a ``nor2b`` on every other bit (368 cells). None of the counter registers is behind a
clock gate, which the script checks, so no gate enable changes. No net drives more than eight
inputs. The fill makes room, every placed cell is locked, and detailed placement puts the new
cells on the nearest free sites. The wires of every net that a new cell joins are torn up and
routed again from an incremental global route.

The first try also ran the global router's antenna repair. It put jumpers into 87 of release
1.1's routed nets, three input-port nets among them, and the abstract's antenna figures of
``reg_wdata[20]``, ``scan_in[2]`` and ``scan_in[6]`` changed. Without it the detailed router's own
cure leaves no antenna violation, the abstract equals release 1.1's byte for byte, and the router
moves 106 instead of 192 untouched nets.

::

    eco1: release 1.1: slow setup WNS 0.942 TNS 0.000, hold WNS 0.376 TNS 0.000 ns
    eco1: release 1.1: fast setup WNS 2.502 TNS 0.000, hold WNS 0.109 TNS 0.000 ns
    eco1: 466 cells added for 368 counter registers of 19 counters
    eco1: 0 cells of release 1.1 moved
    eco1: 871 nets routed again
    eco1: after: slow setup WNS 0.932 TNS 0.000, hold WNS 0.358 TNS 0.000 ns
    eco1: after: fast setup WNS 2.508 TNS 0.000, hold WNS 0.137 TNS 0.000 ns
    eco1: 0 slew, 0 capacitance, 0 fanout violations

The "after" lines time the router's own extraction of the new layout, the others the sign-off's.
No repair was needed, so the script made none. The stage takes about ten seconds.
``doc/images/coruh_corr_eco1_cells.png`` shows where the new cells went.

Recording run
=============

A fresh clone of commit cf27f72, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 THREADS=4``. It rebuilt both levels and
the ECO, signed off all three configurations and ran every project check, each also failing on
its planted faults, in 57 minutes, and ended with status 0.

::

    SIGNOFF PASS corr_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS coruh_corr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS coruh_corr_eco1: 30 passed; not applicable: lock, rebuilt, faults, record

The frozen check compared the ECO's DEF with release 1.1's routed top: ports, pins, pin order,
outline, placement and clock tree with 0 changes each, and the figures cells_added 466,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 977 (the 466 new nets, 405
nets of release 1.1 that the new cells join, and 106 that the router moved to make way, twelve
clock-tree leaf nets among them). The fill cells are not counted. The ECO's own goals passed:
466 cells added against twice the 550 of synthesis, no cell moved, setup +0.941 ns against the
floor of 0.793 ns and hold +0.107 ns against -0.041 ns (release 1.1's recorded figures less the
record's bound of 2% of the period). That hold floor could never bind, and it has since been raised
to 0.089 ns (run record "Release 1.2 rebuilt", section ECO 1's hold goal).

Release run
===========

Release 1.2 is commit 8423b4a, which adds to cf27f72 the recorded figures, the reset cuts of the
counter_clear run, the fixes of the review's cases and the documents. A fresh clone of it, with an
empty build folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 THREADS=4`` and
then ``make handoff`` in the same build, in 42 minutes together, and both ended with status 0.

::

    PASS  drc          3 of 3 items passed, 1014 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corr_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS coruh_corr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS coruh_corr_eco1: 31 passed; not applicable: lock, rebuilt, faults

So all three configurations gave SIGNOFF PASS with the release bars, the frozen check included,
and every figure within the record check's bounds of the recording run. Every project check passed
again and every planted fault failed as it should. ``make handoff`` wrote 34 files and their
manifest, every flat SDC file read back as its sources, the top's abstract compared equal to
release 1.1's, and the view checks passed (``check_views: 0 failed``) with each planted bad copy
failing. Lock is not applicable in these clones, which have no locked copy beside them; in the
working checkout ``signoff run signoff/coruh_corr_eco1.toml --only lock`` passed (2 of 2 items).
The kit's extra DRC rules are left out at a release of this size; they passed on all three GDS
files in the recording run.

Before and after
================

All figures from the recording run, release 1.1's rebuilt top against ECO 1's.

========================================== =============== ===============
figure                                     release 1.1     ECO 1
========================================== =============== ===============
synthesized cells                          17,582          18,132
placed cells                               27,180          27,646
cell area (um2)                            562,528         566,924
setup slack, func slow (ns)                +0.943          +0.941
hold slack, func slow (ns)                 +0.376          +0.376
setup slack, func fast (ns)                +2.492          +2.491
hold slack, func fast (ns)                 +0.109          +0.107
setup slack, shift slow (ns)               +5.560          +5.560
flat setup, func slow (ns)                 +0.942          +0.941
flat hold, func fast (ns)                  +0.082          +0.082
port budgets, top and partition side (ns)  +1.269, +1.939  +1.266, +1.938
clock skew (ns)                            0.161           0.167
power, workload, typical (mW)              124.62          124.63
wire length (um)                           2,529,461       2,562,393
vias                                       223,921         227,741
static drop, core                          0.109%          0.109%
========================================== =============== ===============

The testbench's figures on the patched copy are 5.208 Mcounts/s and 333 cycles as before, and the
double-close latency, which release 1.1's bench did not time, is 342 cycles, as the
specification derives. Mutants caught: 27 of 30 over all modules and 19 of 20 in control logic
(release 1.1's top: 28 of 30 and 18 of 20). The draw differs with the design, and the survivors
are of the kinds that the verification plan explains. The one that the patch's first testbench
left alive in the new logic (the write condition of the ``STALE_DROPS`` clear inverted) is caught
by the counter_clear run. The project's checks on the ECO's layout passed: flat timing at both
corners with each level's sign-off extraction, scan shift through all eight chains, the
four-state simulation of the patched RTL, the top's layout and floorplan checks, the TDC clock
(0.010 ns slow, 0.004 ns fast) and the port budgets.

Not run
=======

The kit's density rules and metal fill were not run, as for release 1.1. The hand-off was built
in the release run, not in the recording run. The partition was not touched and keeps release 1.1's sign-off. The reference
model in ``model/`` knows no clear; the clears are checked by the testbench patch alone.
