=================================
Project checks on speed grade 8
=================================

The project's checks of the routed layouts now take the partition that they read, so that they
run on speed grade 8 as they do on release 1.2. The partition's build folder and module come from
make variables (``CHECKED_CH``, ``CHECKED_PARTITION``), which reach the scripts as
``PARTITION_DIR`` and ``PARTITION``, and each defaults to release 1.2's. ``make p8-checks`` runs
every check and planted fault of release 1.2 on the grade in a sub-make, with its outputs in
``build/corr_channel_p8/checks`` and ``build/coruh_corr_p8/checks``. The layouts are those that
the flow of commit 47f7b2a builds (``make corr_channel_p8 coruh_corr_p8
build/coruh_corr_p8/views.done THREADS=4``), since the flow has not changed since.

What the grade needed
=====================

No limit or window of a check had to change. The routed partition rounds to 52% with the
release's window, the channels are 39.84 um as at release 1.2, and every pin lies on its side.
The changes are all names and sizes that the checks read from the layout:

============================================ ===============================================================================================================================================================
check or fault                               what it now reads
============================================ ===============================================================================================================================================================
flat timing, port budgets, doorway path      the partition's module from ``PARTITION``, to find and link the four partitions
TDC clock                                    the partition's timing view, ``PARTITION_DIR/PARTITION_CORNER.lib``
top layout, top floorplan                    the partition's module, for the partition instances and the chains that pass through them
faults ``channel``, ``row``, ``orientation`` the partition's module in the top's DEF, and for ``row`` its height from the abstract (929.88 um at the grade, 827.82 um at release 1.2) in place of a constant
fault ``unlinked``                           the partition's module in its netlist
four-state                                   the grade's design file, which names the copy's sources from the checkout (``DESIGN_FILE``)
refine-timing                                the RTL of the design root (``DESIGN_ROOT/rtl``)
hand-off checks                              the partition's module (``check_views.py --partition``)
============================================ ===============================================================================================================================================================

The spare cells of the grade (``spare_*``) need nothing of their own. Their flop is a plain
``sg13g2_dfrbp_1``, so the chain checks do not count it as a scan flop left out of a chain, and
they stand in the netlist after the scan flops, so the partition's scan-shift fault still holds a
chain flop in reset. The corridor of soft blockage and the repeater regions change no check.

Results on the grade
====================

================================ ========================================= =========================================
check                            speed grade 8                             release, same folder
================================ ========================================= =========================================
flat setup, func, slow           +1.011 ns                                 +0.942 ns
flat hold, func, slow            +0.316 ns                                 +0.306 ns
flat setup, func, fast           +2.711 ns                                 +2.574 ns
flat hold, func, fast            +0.018 ns                                 +0.082 ns
flat setup and hold, shift, slow +4.925 and +0.316 ns                      +5.560 and +0.306 ns
flat setup and hold, shift, fast +6.487 and +0.018 ns                      +6.675 and +0.082 ns
TDC capture setup, slow          +4.371 ns                                 +4.387 ns
TDC capture hold, fast           +0.514 ns                                 +0.512 ns
TDC clock pin to capture flops   0.002 ns slow, 0.002 ns fast              0.010 ns slow, 0.005 ns fast
port budgets, top side           +1.490 ns (``u_channel3/rst_n``)          +1.269 ns (``u_channel0/code_chips[99]``)
port budgets, partition side     +1.945 ns (``u_channel3/peak_right[12]``) +1.939 ns (``u_channel2/peak_right[9]``)
TDC supply drop                  0.056% (0.67 mV)                          0.050% (0.60 mV)
channels                         39.84 um and 39.84 um                     39.84 um and 39.84 um
partition utilization            52.0% routed, 49.0% placed                52.2% routed, 49.3% placed
partition scan chains            1,656, 1,656, 1,656, 1,657 flops          1,252, 1,253, 1,253, 1,253 flops
top scan chains                  3,983 to 4,076 flops                      3,176 to 3,269 flops
partition clock tree, slow       mean 1.453 ns, spread 0.072 ns            mean 1.232 ns, spread 0.067 ns
partition clock tree, fast       mean 0.619 ns, spread 0.040 ns            mean 0.548 ns, spread 0.034 ns
four-state, refine-timing        pass                                      pass
strict antenna deck              no marker on either GDS                   not run
================================ ========================================= =========================================

The grade's flat hold at the fast corner is the thinnest figure, +0.018 ns against the release's
+0.082 ns, on the path from the input port ``strobe_code_start`` to
``u_chip_counter.start_sample`` at the top. Flat timing then picked the port budgets' reference
register before reading the parasitics; with that fixed the figure is +0.061 ns, and the top's
own sign-off, whose reference the hand-off uses, reads +0.1225 ns on the path (run record "Flat
timing's reference for the ports"). The mean clock arrival at the doorway registers is 2.482 ns (slow, func), and the worst
top-side margin of the port budgets is now the core reset into channel 3, not the code bus.

Planted faults
==============

Every planted fault of release 1.2 failed with its item's line on the grade, and on the release's
layouts in the same folder, for example::

    FAIL setup func slow: WNS -0.552 ns, TNS -263.687 ns
    FAIL tdc_skew slow: TDC clock pin at 2.674 ns (late), capture flops within 2.635 ns, ...
    FAIL top_side func slow: worst margin -1.260 ns at u_channel3/rst_n (into the partition)
    FAIL channels: 1 plain channels (u_channel2-u_channel3 39.84 um), 0 over 40.0 um
    FAIL scan_chains: 8 chains of 764 458 671 671 671 671 671 672 flops: {chain 1 breaks after 458 flops (0 successors)} {213 scan flops in no chain}
    FAIL utilization: 52.7% (limits 51.5% to 52.5%)
    FAIL chain 1: 1656 flops, 131 of 256 bits wrong
    FAIL four_state: echo_valid unknown in 399 of 399 samples

The slow doorway path of the grade is also the core reset into a partition, with +2.555 ns before
the fault. Four buffers made delay cells (``load_slew7290``, ``rebuffer2454``, ``load_slew6975``,
``load_slew6976``) take it to -0.552 ns. The 200 added buffers of the utilization fault weigh less
in the grade's larger partition (52.7% against 53.2%), which still fails. On the release's
layouts the doorway fault now takes five buffers to -0.571 ns, where the record "Project checks in
the layout tool" had four to -0.534 ns on an earlier layout. The scripts of commit 47f7b2a give
the same lines and the same cells on that layout, so the difference is the layout's.

Sign-off and hand-off
=====================

Both sign-off runs were made in the same folder on these layouts (``signoff run
signoff/corr_channel_p8.toml -j 4`` and then ``signoff/coruh_corr_p8.toml``), without
``--record``. Every check passed but those that need a recorded run::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for corr_channel_p8: run once with --record, and commit it
    SIGNOFF FAIL corr_channel_p8 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, goals, faults

    FAIL  levels       0 of 1 items passed, 0 s
            fail corr_channel_p8: build/signoff/corr_channel_p8/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for coruh_corr_p8: run once with --record, and commit it
    SIGNOFF FAIL coruh_corr_p8 (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, rebuilt, faults

The top's levels check fails only because the partition's run is not a PASS. Neither level has a
row in ``runs/signoff.csv`` yet, and the grade's figures are to be recorded by a recording run of
a clean checkout (``make signoff-p8 SIGNOFF_FLAGS=--record``), which was not made here.

=================================== ================= =================
figure                              corr_channel_p8   coruh_corr_p8
=================================== ================= =================
setup slack, slow                   +1.012 ns         +1.013 ns
hold slack                          +0.081 ns         +0.088 ns
static drop                         0.041%            0.119%
power                               28.2 mW           136.2 mW
synthesized cells                   21,695            18,083
die area                            1,684,496 um2     9,155,941 um2
mutants caught                      96.7%             93.3%
photon rate, window latency         8.333, 333        8.333, 333
=================================== ================= =================

``make handoff-p8`` then wrote ``build/handoff_p8`` (34 files and the manifest) and passed every
item of ``check_views.py``, and each of the eight bad copies failed with its own line. Its
``signoff_run`` items pass on a run whose verdict is FAIL, as at release 1.2, since they ask only
that the run read this DEF and passed its parasitics check. The global route at several seeds
(``make p8-seeds``) ended with no track over at the partition's three seeds and at the top's five.

Release 1.2 unchanged
=====================

With no variable set, ``make -n`` expands every check target to release 1.2's commands. The only
differences are the release's names passed to the scripts (``PARTITION=corr_channel`` and
``PARTITION_LEF=build/corr_channel/corr_channel.lef``) and the refinement's RTL folder, now
``./rtl``. The release's layouts were built in the same folder (``make corr_channel coruh_corr
THREADS=4``): release 1.2's partition and release 1.1's top, which the checks read by default
(ECO 1's top is read only by ``make eco1-checks``). On them ``make top-checks top-scan-shift
clock-tree four-state refine-timing partition-checks check-floorplan scan-shift`` passed with
every planted fault, and its figures are those of the table above. Flat timing at func and slow gave the same 1,293 lines with the
scripts of commit 47f7b2a as with the new ones.

``make eco1-checks`` then built ECO 1 in the same folder and passed on its top with every planted
fault: flat setup +0.941 ns (slow), hold +0.082 ns (fast), port budgets +1.266 ns and +1.938 ns,
TDC clock pin within 0.010 ns (slow) and 0.004 ns (fast), the figures of ECO 1's run record.

Not run
=======

``antenna-strict``, ``make handoff`` and ``make signoff`` were not run on release 1.2. The
antenna script did not change, and the hand-off and sign-off need release 1.2's sign-off runs.
``make signoff-p8`` was not run as one command from a clean checkout: its parts ran one by one in
this folder (the layouts, both sign-off runs, ``make p8-seeds`` and ``make p8-checks``).
