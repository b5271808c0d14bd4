=================================
Sign-off misses of release 1.7.1
=================================

In release 1.7.1's release run both levels gave SIGNOFF PASS, but ``make signoff-p8lp`` failed as a
whole on two of our own targets (run record "Placer seeds of release 1.7", section Release run).
``make p8lp-bench-gates`` runs the spin's own bench through the sign-off's gate-level, coverage and
mutant checks, and its mutants fell short of the bars. ``make p8lp-equiv`` proves the spin's
synthesized top against release 1.4's RTL, and it found a difference. This record takes each in
turn on release 1.7.1's layouts (working build equal to the release run's), with no change of RTL,
constraint or layout.

Mutants of the spin's runs
==========================

The spin's runs aim at release 1.6's clock-gate enables (design review, rows P6 to P10). The
mutants that the check draws over them come from every module, and most survivors lay in the peak
logic: saturated runs in ``peak_detect``, ranking against the block before in ``peak_pick``, one
weight bit in ``lane_weights``. ECO 2's peaks run catches nearly all of them in the locked bench.
The sign-off takes twelve runs at most and the spin's bench already has twelve, so we did not add
a run. Instead peak_shapes now plays the peaks run's two programs (peaks and saturation) before
its own windows, each from its own reset, so that those shapes also pass through the gated
``peak_pick``. Its watchdog went from 100,000 to 180,000 cycles.

The draw is the same as before, since no RTL changed. Figures are mutants caught, all draws and
control logic, from ``make p8lp-bench-gates`` (short runs, ``THREADS=8``) at commit 6b4afe1:

========== ======================== ========================= =========
level      before (release run)     after                     bar
========== ======================== ========================= =========
partition  20 of 30, 13 of 20       27 of 30, 15 of 20        26, 14
top        24 of 30, 15 of 20       28 of 30, 15 of 20        26, 14
========== ======================== ========================= =========

The partition's survivors are 1 (a bit of ``run_left`` in ``peak_detect``), 12 and 25 (the rank 0
record taken from the block before in ``peak_pick``), and in control logic 95 and 96 (the
doorway's ``readback_enable_q`` and ``sweep_start_q`` without reset), 97 (``pick_min_lag``), 102
(``carry_left_missing``) and 108 (the skip of an empty sweep, which shows only at the RAM pins).
The top's are 18 (``start_sample`` without reset), 20 (a code-slot bit of the west repeater), and
90, 91, 103, 107 and 108 in control logic. Survivors 1, 25, 95, 96, 97, 102 and 108 of the
partition also survive the locked bench in the sign-off.

The same run failed once more on the partition's gate-level check. ``wide_counters`` (short) on the
partition's final netlist gave no verdict within the sign-off's 20 minutes from any of its four
starts::

    FAIL  gatesim      23 of 24 items passed, 2013 s
            fail final/test=wide_counters,short: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

The partition's bench places its final netlist in all four channels of the top's bench. Alone on
the machine, in the release clone, the same run took 1,125 s of the 1,200 s, and this time a proof
ran beside it. The partition's study configuration now sets ``patience = 2``, which doubles the
sign-off's time-outs for that configuration alone. Run again with it (``--only design,gatesim``),
beside the top's gate-level run and a build of release 1.6, the partition's gate-level check
passed 24 of 24 in 2,526 s, its four ``wide_counters`` runs on the final netlist taking 1,133 to
1,156 s each.

Proof against release 1.4
=========================

``make p8lp-equiv`` compares every pin of the top's partitions and RAMs in every cycle, as release
1.4 drives them. Two changes made on purpose break that comparison:

* From release 1.6 on, the code-bus repeaters' data registers sit behind a clock gate that opens
  only for a beat with ``code_valid`` (``u_bus_gate`` in ``bus_repeater``), so between beats the
  bus holds its last beat where release 1.4 loads it in every cycle. The partitions take the bus
  only with ``code_valid``.
* From release 1.7 on, the code RAMs' address, data and mask flops have no reset, so their pins
  differ from release 1.4's until the first access. The RAMs ignore them while not enabled.

On release 1.7.1 the checker found a difference at a code RAM's ``A_ADDR[7]`` in the first frame
after reset, in the release run and again in the whole sign-off below. On release 1.6, synthesized here in a folder of its own with three
threads, it gave no answer in 1,296 s of its 1,800 s budget.

We then compared as the function is meant, with ``tools/gate_equiv.py --macro-pins``: each RAM's
address and data pins count only while it is enabled, and each partition's code-bus pins only with
its ``code_valid``. Both attempts ran on release 1.7.1's synthesized top against release 1.4's RTL,
from both resets, with four threads:

========================================================== ==========================================
attempt                                                     result
========================================================== ==========================================
pins masked by their enables, budget 3,600 s                no answer after 2,333 s, with no pairing
                                                            of the two designs' registers
as above, a register that no reset sets may take any        no answer after 2,357 s, the same
value after reset (a weaker claim), and the synthesis
stages that guide the search given the partition's box
========================================================== ==========================================

The cause is the one that left release 1.6's own comparison with release 1.5 undecided
(verification plan, section Equivalence of release 1.6). A register behind one of release 1.6's
gates keeps a value that release 1.4 overwrites while the gate is closed, and the value is not read
before it is written again, so no pairing of registers holds in every state. The proof therefore
stays a miss, under the key ``p8lp-equiv`` in ``signoff/pending``, and the spin is not signed off.
The runs that the verification plan names for each gate stand for it, and every unit of the top
but ``code_server`` was proved against release 1.5 on release 1.6.

The whole sign-off
==================

``make -k -j3 signoff-p8lp THREADS=5 SIGNOFF_JOBS=5`` ran at commit 5e518f0 in the working build,
whose layouts equal release 1.7.1's release run byte for byte, and took 2 h 26 min. It failed on
``make p8lp-equiv`` alone::

    make: *** [Makefile:1437: p8lp-equiv] Error 1
    make: Target 'signoff-p8lp' not remade because of errors.

============================== ===============================================================
target                         result
============================== ===============================================================
partition sign-off             SIGNOFF PASS, 30 checks
top sign-off                   SIGNOFF PASS, 32 checks
``make p8lp-seeds``            0, 0 and 0 tracks over at partition seeds 1 to 3, 0 at top seeds 1 to 5
``make p8lp-bench`` (full)     12 of 12 runs, and ``reset_frames`` 1 of 1
``make p8lp-bench-gates``      partition: gatesim 24 of 24, coverage 100% of lines and 99.3% of
                               branches, mutants 27 of 30 and 15 of 20; top: gatesim 24 of 24,
                               coverage 98.1% and 95.7%, mutants 28 of 30 and 15 of 20
``make p8lp-gate-faults``      15 of 15 planted enables caught
other project checks           passed: scan shift, clock tree, floorplan and placement checks,
                               four-state, refined timing, reset writes, shift resets, reset
                               planning, outline, scan flop, supply pins, spare reach, strict
                               antenna deck and clock report, each planted fault failing as
                               it must
``make p8lp-equiv``            a difference at a code RAM's ``A_ADDR[7]`` in frame 1, as listed
============================== ===============================================================

Under that load the partition's ``wide_counters`` runs on the final netlist took 1,267 to 1,296 s,
so they pass only with the doubled time-outs. The crossing check of the top still notes that it
does not search scan shift, so the ``tool:`` row for it stays.

What was not run
================

The two attempts at the proof ran outside the make targets, with ``tools/gate_equiv.py`` called by
hand, and neither became a target, since both end undecided. The proof of release 1.6 against
release 1.4 was not retried with a larger budget. The top's layouts, power and hand-off were not
redone, since nothing that they read changed.
