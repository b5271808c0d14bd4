===========
Release 1.0
===========

Release 1.0 is commit 2109335. A fresh clone of it, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6 THREADS=4`` and then ``make handoff``
in the same build. So each level's sign-off ran once, with the release bars, and compared its
figures with those that the clean-checkout run of 6bc9c6d recorded. The sign-off and the project's
checks took 31 minutes and ended with status 0, and the hand-off took 2 minutes more and ended with
status 0.

The final DEF of the top is byte for byte that of 6bc9c6d, since the commits between changed only
documents, pictures and the recorded figures.

Sign-off with the release bars
==============================

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS corr_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 705 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      3 of 3 items passed, 1088 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS coruh_corr: 31 passed; not applicable: frozen, rebuilt, faults

Every figure lies within the record check's bounds of the recorded ones (setup +1.164 and
+0.781 ns, hold +0.033 and +0.094 ns, power 25.5 and 142.4 mW). At a release of this size the
sign-off leaves out the kit's extra DRC rules and density, as its notes say. The extra rules ran
and passed at both levels in the clean-checkout run of 6bc9c6d on the same layouts; density was
run in neither.

Project checks
==============

Every project check of ``make signoff`` passed again with the figures of the run record "Sign-off
at five photons from a clean checkout": flat timing in func and shift at both corners (setup
+0.803 ns slow, hold +0.104 ns fast), the TDC capture, ring, supply and clock skew, the port
budgets (+0.758 ns on the top's side, +2.144 ns on the partitions'), scan shift through all eight
top chains and four partition chains, both clock trees, four-state, the top floorplan and layout
checks, and the strict antenna deck on both GDS files. Each check's planted fault failed as it
should.

Hand-off
========

``make handoff`` wrote the 29 files of ``build/handoff`` and their manifest, which names commit
2109335 for every file, and the view checks passed (``check_views: 0 failed``). Each of the six
planted bad copies failed its check.

Not run here
============

Density rules and metal fill were not run, and are left to chip integration. The TDC is a black
box in DRC and LVS, and its figures rest on the views written from its data sheet.
