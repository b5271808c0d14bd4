==============================
Power reporting of the spin
==============================

Release 1.6 is judged on its stream power against the locked goals (72.23 mW a partition and
316.19 mW for the block), on the same stream with the memories at their access counts, and on the
stopped power beside it. This run builds the reports for that and tries them on the layouts that
release 1.6 will replace: release 1.5's (the files of ``runs/release_1_5.sha256``) and release
1.3's. Release 1.6's layouts will come under the same level names, and the targets below read
them unchanged.

Windows
=======

========== =========================================== ===================== ======================
window     what runs                                   time (ns)             configurations
========== =========================================== ===================== ======================
stream     first sweep to the last echo record         334,256.25 to         the spin's sign-off,
                                                       371,306.25            ``*_p8_stream``
code load  reset, configuration, code load and the     0 to 334,256.25       ``*_p8lp_load``,
           wait for the first sweep, correlator                              ``*_p8_load``
           stopped
whole run  the workload run                            0 to 430,695.2        ``*_p8lp_whole``,
                                                                             release 1.3's sign-off
========== =========================================== ===================== ======================

The plan (section Power window) says why the code load starts at 0 ns and ends at the first sweep.
The sign-off took the new window as given::

    PASS  power        4 of 4 items passed, 137 s
            note: activity is counted from 0 to 334256 ns of the run's 430695
    figures: power_mw=104.84

The studies run ``--only power,ir`` and end ``SIGNOFF PARTIAL``, as release 1.3's stream studies
did. ``make power-studies`` runs the four partition studies, then ``scripts/power_macro.py``, then
the four top studies, one at a time.

============================== ================ ============ ============ =======================
study                          power (mW)       ``VDD`` drop ``VSS`` drop partitions counted at
============================== ================ ============ ============ =======================
corr_channel_p8_load           20.299           0.0403%      0.0243%
coruh_corr_p8_load             103.479          0.105%       0.113%       20.299 mW
corr_channel_p8lp_load         20.845           0.0307%      0.0243%
coruh_corr_p8lp_load           104.839          0.0939%      0.102%       20.845 mW
============================== ================ ============ ============ =======================

Partition figures of the top studies
====================================

The sign-off takes a partition's power only from the partition's own sign-off report, so each top
study states it as ``macro_mw``. That figure was typed so far (28.757 mW in the spin's whole run).
``scripts/power_macro.py`` now writes it from the partition study of the same window, and the line
says so in its comment. The script fails where the two configurations have different windows,
where the report's own window note differs from them, where the report is of another level, or
where it was made from another ``final.def`` than the build holds. ``make power-macro`` writes all
four lines, and ``make check-power-macro`` compares them with the reports. All four agree. With the
partition's whole-run report raised to 29.5 mW the check failed as it should::

    FAIL power_macro: signoff/coruh_corr_p8lp_whole.toml counts corr_channel_p8lp at 28.757 mW,
    its study's report build/power_faults/changed/report.json gives 29.500 mW

Memories at their access counts
===============================

``scripts/power_access.py`` (``make power-access``) reads each RAM's clock edges in each state of
its enables, which the kit's Liberty gives an energy for at the clock pin (26.01 pJ a read and
33.45 pJ a write of an accumulator RAM, 0.50 pJ an edge with only ``WEN`` high, and so on). The
activity gives each pin's duty alone, so the states follow from how the design drives them: a read
holds ``MEN`` and ``REN``, a write ``MEN`` and ``WEN``, and ``WEN`` and ``REN`` are never high
together. The other pins' toggles at their Liberty energies, the kit's leakage and the sign-off's
switching of the RAM outputs are added. The rest of the level keeps the sign-off's figure, and the
top counts each partition at the partition's reading in the same window.

Read this way, release 1.3's stream is 80.34 mW a partition and 354.90 mW for the block, which
sets the goals by access counts at 90%: 72.30 and 319.41 mW. The plan's rough figures (about 79.6
and 352.1 mW) counted reads and writes alone. The other pins add 0.64 mW a partition (2.55 mW over
the 16 accumulator RAMs), and leakage and outputs 0.06 mW. Our accesses agree with the count in the
simulator of the earlier run record (12,850 reads and 12,846 writes an accumulator RAM over the
whole run). Weighting the same clock-pin states by the product of the enables' duties instead,
with the same pin energies, gives the sign-off's internal power of the RAMs to 0.01 mW in the six
reports tried (release 1.3's stream and whole run at both levels, release 1.5's partition in both),
which bears out the reading of the timer in that record. That calculation was done
once by hand and is not part of any script.

``make power-access POWER_NEW=1.5 POWER_NEW_HASHES=runs/release_1_5.sha256`` printed:

==================== ======== ================== ================== =========== ==================
level, window        sign-off memories, sign-off memories, accesses by accesses against the goal
==================== ======== ================== ================== =========== ==================
partition, stream    80.72    32.26              32.33              80.79       over by 8.49
block, stream        352.21   132.35             135.93             355.79      over by 36.38
partition, code load 20.84    0.00               0.00               20.84
block, code load     104.84   0.11               0.30               105.03
partition, whole run 28.76    1.80               7.23               34.19
block, whole run     137.49   7.52               30.70              160.67
==================== ======== ================== ================== =========== ==================

The script fails on a missing report and on a line of the activity, the instance table or a hash
list that it can't parse. Both were planted in ``make power-faults``::

    FAIL power_access: missing build/power_faults/missing/power/instances.tsv
    FAIL power_access: build/power_faults/unparsed/activity/activity.tcl:100: unparsed line

Drop of the supplies
====================

The sign-off gives each supply's static drop as an item of its ir check (``drop/VDD``,
``drop/VSS`` and, at the top, ``drop/VDD_TDC``), and the same worst drop and the net's total power
in ``ir/NET.log``. ``scripts/power_reports.py`` reads the items and fails where the log tells
another drop. At the stream's power release 1.5 drops 0.036% and 0.042% in the partition and
0.138% and 0.148% at the top (1.65 and 1.78 mV), against 1% and 2%. ``VDD_TDC`` reads 0%, but that
is no measurement. The TDC's view carries no power, and the rail's log shows 0.64 uW, the switching
of the TDC's outputs, not the 9.6 mW that the TDC draws.

Split against the earlier releases
==================================

``make power-split`` writes ``runs/power_split_p8lp_tables.rst``, the split by unit and by kind in
the three windows, the memories, the drops and the changes of the plan (section Power recovery)
against their measured savings, for releases 1.3, 1.5 and the spin's levels as built. Its
prerequisites are the spin's six reports, so it runs once release 1.6's sign-off and studies
exist. Release 1.3 comes from its studies and sign-off, release 1.5 from its own reports, which
``make power-keep-1-5`` copied out of the spin's folders and checked against its hash list. Every
report of a release must name the same layout files, and those of its hash list where one is given.
The copy kept here took release 1.5's top report from its release run. The working build's top
sign-off report had been made from an earlier top (``final.def`` f109ad9e, 352.35 mW), and the
check refused it::

    FAIL power_access: .../coruh_corr_p8lp was made from another coruh_corr_p8lp/final.def than
    release 1.5's

Changes 1 to 5 are measured from release 1.5 to release 1.6, change 6 from release 1.3 to release
1.5. In the code load only the partition's gate acts, so the partition's whole saving there counts
for change 1, and changes 2, 4 and 5 take only their running part of the whole run. Change 4 is
measured at the access counts. The rows add up to the block's saving with the rest in a row of
other units.

With release 1.5 in the place of release 1.6 (``POWER_NEW=1.5-live``, output in the build folder)
every saving of changes 1 to 5 is 0.00 mW, as it must be. Change 6 reads -0.05 mW in the stream and
-0.01 mW over the whole run against the plan's 1.5 and 0.3 mW. The plan counted the hold buffers'
whole power (0.37 mW a partition), but release 1.5's partition has 421 hold buffers where release
1.3's had 403 (run record "New base of speed grade 8"), and the top's 269 draw as little as its 656
did. ``make power-split-p8`` writes release 1.3's own tables byte for byte as before.

What was not run
================

* Release 1.6's layouts do not exist yet, so ``runs/power_split_p8lp_tables.rst`` is not written.
  The test output on release 1.5 stays in the build folder.
* Only the typical corner, without glitch power. The studies judge layouts that were signed off
  elsewhere and check nothing else.
* The enable states come from the design's wiring, not from a joint count. If a code RAM's ``REN``
  is high with its ``MEN`` low (a register read of the other RAM) in a window where it also holds
  ``MEN`` for writes, those cycles can be counted as its own reads. The counts above match the
  simulator's over the whole run, and a release that changes the code RAMs' enables needs the count
  in the simulator again.
* The drop of ``VDD_TDC`` at the TDC's 8 mA has not been measured by any run.
