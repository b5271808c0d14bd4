===========
Release 1.1
===========

Release 1.1 is commit 8f66beb. It holds the area recovery of the top (code server, ``echo_out``
and ``peak_refine`` built smaller with the same pins, registers and records, RTL freeze at commit
b926529), the core reset as a planned tree, the placement density and Metal2 derate of the
recovered spine, and the figures that the clean-checkout run of commit a0f5fd0 recorded (run
record "Area and wiring recovery in the spine"). The commits between a0f5fd0 and 8f66beb changed
only documents and the recorded figures.

Release run
===========

A fresh clone of commit 8f66beb, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 THREADS=4`` and then ``make handoff`` in
the same build. The sign-off and the project's checks took 41 minutes and ended with status 0,
and the hand-off took 2 minutes more and ended with status 0.

::

    PASS  drc          3 of 3 items passed, 852 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS corr_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 867 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS coruh_corr: 31 passed; not applicable: frozen, rebuilt, faults

So ``signoff run signoff/NAME.toml --release`` gave SIGNOFF PASS on each level, with every figure
within the record check's bounds of the recording run (top setup +0.943 ns, hold +0.109 ns, power
124.6 mW, 17,582 synthesized cells against the goal of 21,000). Every project check passed again
and every planted fault failed as it should. The kit's extra DRC rules and density are left out
at a release of this size; the extra rules passed at both levels in the recording run, whose
layouts are the same.

``make handoff`` wrote the hand-off folder with its manifest of 34 files, all from commit
8f66beb, every flat SDC file read back as its sources, and the view checks passed
(``check_views: 0 failed``) with each planted bad copy failing its check.

Not met or not run
==================

The top's global route at five placer seeds (0, 1, 0, 0 and 9 tracks over) misses the goal of
none and stands in ``signoff/pending``. Density rules and metal fill were not run. The TDC is a
black box in DRC and LVS, and its figures rest on the views written from its data sheet.
