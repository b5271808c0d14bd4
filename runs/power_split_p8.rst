============================
Power split of speed grade 8
============================

Release 1.3 (commit cb36fa8) signed off at 136.25 mW for the block and 28.23 mW for a partition,
typical corner. Both figures are averages over the whole workload run, most of which loads the code
with the correlator stopped. This run measures the same layouts over the photon stream and splits
both windows by unit and by kind. The layouts are release 1.3's, byte for byte the ones that main
builds, and were read from a build of release 1.4's release run. The study configurations
``signoff/coruh_corr_p8_stream.toml`` and ``signoff/corr_channel_p8_stream.toml`` (commit c44d0fe)
include the grade's own configurations and add the power window. ``make power-split`` (commit
582de7e) writes the tables below.

Windows
=======

The plan (section Power window) derives the window from the program's AT cycles and the
testbench's clock and reset timing. Bench cycle *c* starts at 176.25 + 7.5 *c* ns.

====================================================== ================ ===================
phase                                                  bench cycles     time (ns)
====================================================== ================ ===================
reset, configuration and code load, correlator stopped before 44,544    0 to 334,256.25
photon stream, first sweep to the last echo record     44,544 to 49,484 334,256.25 to
                                                                        371,306.25
drop counter reads and drain, sweeps running           49,484 to 51,071
rate measurement, 12 photons offered a channel a sweep 51,072 to 56,447
counter reads, end of the run                          56,448 to 57,402 to 430,695.2
====================================================== ================ ===================

The sign-off took the window as given::

    PASS  power        4 of 4 items passed, 150 s
            note: activity is counted from 334256 to 371306 ns of the run's 430695

A count of our own in the simulator (the testbench's workload run on the grade's RTL, with a
counter module bound into the bench, kept in the build folder and not committed) printed
``BENCH PASS`` after 57,402 cycles and placed the first sweep at cycle 44,544 and the four windows'
last records at cycles 46,028, 47,436, 48,460 and 49,484. The sign-off's activity run ends at the
same 430,695.2 ns, and its ``SIGNOFF reset 430533.450 430695.200`` line puts the release of
``rst_n`` at 161.75 ns, as the plan derives.

The whole run is 57,402 bench cycles, longer than the program's own timeline (50,666 cycles in the
reference model), because the testbench measures the photon rate after the program. ``CONTROL.RUN``
stays set from cycle 44,424 to the end, so the sweeps run for 22.4% of the run and the stopped part
is 77.6%.

Results
=======

============= ============ ========== ================ ================ =========================
level         window       power (mW) ``VDD`` drop     ``VSS`` drop     run
============= ============ ========== ================ ================ =========================
partition     stream       80.26      0.0434%          0.0382%          study, power and ir
partition     whole run    28.23      0.0408%          0.0267%          release 1.3's sign-off
partition     code load    20.30      not run          not run          study, power only
top (block)   stream       351.33     0.150%           0.160%           study, power and ir
top (block)   whole run    136.25     0.111%           0.119%           release 1.3's sign-off
top (block)   code load    103.48     not run          not run          study, power only
============= ============ ========== ================ ================ =========================

The block counts each partition at the partition's figure in the same window (``macro_mw`` of the
top's study configuration), so its own instances draw 351.33 - 4 x 80.26 = 30.27 mW in the stream
and 103.48 - 4 x 20.30 = 22.28 mW in the code load. The drops stay far inside the limits of 1% in
the partition and 2% at the top. The code-load window runs from 176.25 to 334,256.25 ns and was
taken with two configurations in the build folder that add only that window to the grade's own
ones. They are not committed, since the plan's windows are the stream and the whole run.

How the split is made
=====================

``scripts/power_split.py`` reads the sign-off's ``power/instances.tsv``, its clock report
(``power/clocks.log``, which lists the registers and every instance that drives a clock) and its
activity data, for each level and window. A unit is an instance prefix of the level's module
(``u_*``, ``g_rmw[*]``), with the bus repeaters, the photon queues, the code RAMs and the
accumulator RAMs each joined into one row. The clock tree unit is the tree builder's buffers, and
the rest are the repair and hold buffers and the cells outside every unit.

The kinds are these:

* Clock tree cells and wires: the internal and the switching power of every instance that drives a
  clock, the clock gates included. The switching power is that of the clock nets, their wire and
  the clock pins that they load.
* Register clock pins: for each register, the kit Liberty's internal energy at its clock pin in the
  states in which an edge moves no data (``SCE`` 0, ``RESET_B`` 1, ``D`` equal to ``Q``), the mean
  of rise and fall at 0.1 ns of input slew, times the transition density of that clock pin in the
  sign-off's activity data of the window. For ``sg13g2_sdfrbpq_1`` this is 0.0106 pJ an edge, and
  the tables change by under 3% between 0.02 and 0.33 ns. No timer session of our own was run.
* Other register power: the rest of each register's internal power, and its output switching.
* Combinational: every other cell, the TDC's output switching (0.2 uW) included.
* Memories: the RAMs' internal and switching power. Leakage: every instance's.

The script fails where a table does not add up to the report's figure, where the top's figure is not
its own instances and four partitions, or where a register's clock edges alone would exceed its
internal power. A copy of the partition's stream table without ``u_peak_pick`` failed as it should
(``the table sums to 71.240 mW against 80.265 mW of the report``).

In the code load, where only the clock moves, the sign-off still gives the partition's registers
7.25 mW of other register power beside 7.04 mW of clock pins. The kit's clock pin has a default
internal power group, with no condition and about the same energy (0.0106 pJ), beside its
conditional ones, and the figures fit a timer that adds the default group to the conditional one.
We have not read the timer's code to confirm this. Either way that power moves with the clock, so
clock gating removes both.

Tables
======

.. include:: power_split_p8_tables.rst

Memory cross-check
==================

The access counts come from the duty of each RAM's enable pins in the sign-off's activity data. A
read holds ``MEN`` and ``REN``, a write ``MEN`` and ``WEN``, and the code RAMs' ``WEN`` also follows
the other RAM's writes, so writes are the enabled cycles that do not read. Our own count in the
simulator gave the same numbers over the whole run (6,672 reads and 512 writes for each code RAM,
12,850 reads and 12,846 writes for each accumulator RAM) and one access fewer in the stream window,
whose edges cut a cycle. The energies are the kit's, at the clock pin: 26.01 pJ a read and
33.45 pJ a write for ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 49.63 and 63.44 pJ for
``RM_IHPSG13_1P_256x64_c2_bm_bist``.

In the stream the accumulator RAMs agree within 2%. Everywhere else the sign-off gives less, and
the shortfall follows the enable's duty: the code RAMs read in half the stream's cycles and get 0.51
of their access power, and over the whole run, with duties of 0.22 and 0.12, the two kinds get 0.25
and 0.19. That is what a weighting of the Liberty's access states by the product of the pins'
probabilities would give, with ``MEN`` counted as independent of ``REN`` and ``WEN`` although it is
the same net or covers them. We have not confirmed this in the timer. By their accesses the
memories of the block draw 133.1 mW in the stream (sign-off 132.4 mW) and 30.1 mW over the whole run
(sign-off 7.5 mW), so the whole run's block power is nearer 159 mW than 136 mW.

The five largest items
======================

In the stream the accumulator RAMs alone take 129 mW, 37% of the block. The next four are register
and clock tree power in the partition: the batch slots loading photons (33 mW), the partition's
clock tree wires and cells (24 and 21 mW) and ``peak_pick`` (22 mW), which is clocked in every cycle
but works only in a window's last sweep. In the code load the block draws 103.5 mW with no data
moving, so the whole run's largest causes are clocks that run while their unit has no work. The
plan (section Power recovery) turns these into the candidates for release 1.6.

What was not run
================

* The study runs ran the power and ir checks alone and end ``SIGNOFF PARTIAL``. Nothing else was
  checked on these configurations, which judge release 1.3's signed-off layouts.
* The code-load window has power only, no drop, and its configurations are not committed.
* Only the typical corner. Glitch power is left out, as the sign-off notes for its zero-delay
  activity.
* The register clock pins are estimated from the Liberty at one slew. No timer session with the data
  activity held was run, and the two readings of the timer above (the default clock group and the
  memories' access states) are inferred from the figures.
* The count in the simulator is a cross-check in the build folder, not a project check, and the
  split script is a report. Neither is run in CI.
* The TDC carries no power in its view, and ``VDD_TDC`` reads 0% in the top's study as in its
  sign-off.
