===============================
Flow parasitics and hold margin
===============================

The flow estimates wires before routing from the platform's ``setRC.tcl`` and, in its ECO stage,
extracts the routed layout with the platform's rules and repairs hold on that. The sign-off
extracts the same layout with the kit's rules and cut resistances (Cont 22, Via1 to Via4 20,
TopVia1 4 and TopVia2 2.2 ohm) and times each corner alone, with the capacitance scaled by the
``*C_UNIT`` line of its file (run record "Flat timing with corner parasitics"). So the flow has
repaired hold against parasitics that the sign-off never sees, and the ECO's hold margins (none in
the partition, 0.1 ns at the top) have had to cover the difference. We measured both gaps on release 1.3's routed levels (``corr_channel_p8`` and
``coruh_corr_p8`` of the release 1.4 run, commit f965fab), fitted new wire values for the
estimates, gave the flow an extraction like the sign-off's, and derived the hold margin from the
spread that remains. Every figure below comes from ``make rc-fit`` and ``make hold-spread`` at
commit 994dcef on copies of those layouts.

Wire values per layer
=====================

``scripts/rc_fit.py`` reads each net's routed length per layer and its vias from ``final.def``,
and its total resistance (the sum of its resistors) and capacitance from the sign-off's typical
SPEF. Vias are counted by cut layer, a via of n cuts as 1/n, and carry the sign-off's cut
resistance, which is taken off each net's total before the resistance fit. Fitted freely beside
the layers, the cut resistances come out at 20.1 to 20.2 ohm (Via1 to Via4) and 4.1 ohm (TopVia1),
so the extraction does count them at the set values. The platform gives 2 and 0.4 ohm.

The unit values per layer then follow by non-negative least squares over the 54,450 signal nets of
both levels, each net weighted by the inverse of its own total. Plain least squares follows the
top's long nets, and the partition's nets carry about 9% less capacitance per micron than the
top's (0.139 against 0.153 fF/um), which left the partition's sum 12% high. No net is routed on
Metal1 or TopMetal2, so those layers keep the platform's values. The ratios in the first table are
taken over the nets that have at least 80% of their length on the layer.

.. include:: flow_parasitics_fit.rst

The platform's resistance is 3.5 to 5.7 times the kit's on Metal2 and Metal3 and about 1.5 times
on Metal4 and Metal5, but its via resistance is a tenth of the kit's. Vias outweigh the wire on most
nets, so the platform's estimate of a net's resistance was 0.61 of the sign-off's in sum and 0.42
on clock nets. After the fit both sums are 0.999. Capacitance was close in sum (1.02) but not by
layer: Metal2 and Metal3 were 24 to 28% high and Metal5 38% low. After the fit the sums are 1.056
(partition) and 0.950 (top). Clock nets come out 30% high with the signal nets' layer values,
because the tree's non-default rule doubles their spacing. The estimate without layers
(``set_wire_rc``) therefore takes each class's own totals over its length, 0.1481 fF/um for signal
and 0.1109 fF/um for clock nets.

``flow/common/layer_rc.tcl`` is generated, and ``kit_layer_rc`` in ``flow/common/kit.tcl``
sources the platform's ``setRC.tcl`` and then this file, so that Metal1 keeps the platform's
values. The stages call ``kit_rc``, which calls ``kit_layer_rc`` when the level's settings give
``LAYER_RC=fitted``, as the new base's do (run record "New base of speed grade 8"), and keeps the
platform's values otherwise, so the released layouts rebuild as they were.

Extraction in the flow
======================

``kit_extract BUILD_DIR PREFIX`` in ``flow/common/kit.tcl`` sets the sign-off's cut resistances,
runs ``extract_parasitics`` with ``IHP_rcx_patterns.rules`` from the kit, writes
``PREFIX.spef`` (typical), writes ``PREFIX_slow.spef`` and ``PREFIX_fast.spef``, which differ from
it only in their ``*C_UNIT`` line (1.12 and 0.88 pF), and reads each at its own corner. The session
must have defined the corners slow and fast, as ``kit_read_corners {slow fast}`` does.
``kit_read_extracted BUILD_DIR PREFIX`` reads the two copies again.

The port delays of both levels count from the mean clock arrival at the port registers, and the
SDC picks that register when it is read. The ECO stage reads its SDC before it extracts, so the
register is picked from clock arrivals without wires. The sign-off reads its wires first. The
order that matches the sign-off is therefore::

    read_db $build_dir/7_droute.odb
    kit_read_corners {slow fast}
    kit_extract $build_dir 8_eco_before
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    kit_read_extracted $build_dir 8_eco_before

and after the repair ``kit_extract $build_dir 8_eco_after`` in place of the stage's own
``extract``. The cut resistances then stay in the written database. They equal the values of the
kit's technology LEF, so nothing else changes.

Timing on release 1.3's layouts
===============================

``scripts/hold_spread.tcl`` times each level's ``final.odb`` in seven sessions. Six are the
flow's two-corner session, with the platform's or the kit's extraction and with the flow's SDC or
the functional mode of the sign-off (drive and func SDC files). Two of them read the wires before
the SDC as above, one with the kit's extraction and one with the sign-off's own slow and fast
SPEF. The seventh loads the fast corner alone with the sign-off's fast SPEF, as the sign-off times
it. The top reads the partition's timing views of each corner (``corr_channel_p8_CORNER.lib``), as
in the top's own flow. The sign-off-like session gives the sign-off's figures to the last digit:

.. code-block:: text

    corr_channel_p8  hold_spread: fast worst setup 2.4966 ns, hold 0.0805 ns
                     sign-off: setup_slack_func_fast 2.496667, hold_slack_func_fast 0.080515
    coruh_corr_p8    hold_spread: fast worst setup 2.6039 ns, hold 0.0882 ns
                     sign-off: setup_slack_func_fast 2.603911, hold_slack_func_fast 0.088059

.. include:: flow_parasitics_spread.rst

With the platform's extraction the flow read the fast corner's worst hold 11 ps (partition) and
16 ps (top) better than the sign-off did. With the kit's extraction it reads 4 ps worse at the
partition and the same at the top. Hold at the slow corner is then within 9 ps of the sign-off's,
against 12 and 23 ps with the platform's extraction.

The kit's extraction reads setup at the slow corner 40 ps (partition) and 77 ps (top) worse than
the sign-off. That lies in the extraction and not in the session, since the sign-off's own SPEF
files in the same two-corner session give the sign-off's figures within 1 ps. The flow's
extractor with the kit's rules gives the resistance within 0.4% of the sign-off's in sum, but 3.8%
(partition) and 1.6% (top) more capacitance, and 5 to 7% more on the median net. With the
platform's rules it gives the same capacitance to three digits and 0.23 to 0.29 of the sign-off's
resistance. The setup error is on the safe side.

Hold margin
===========

The spread is the flow's fast-corner hold slack minus the sign-off's at each endpoint whose slack
is under 0.3 ns in either session, in func mode, with the RAM pins apart. A positive spread is
slack that the flow sees and the sign-off does not, so the margin must cover the largest.

With the kit's extraction and the SDC read after the wires, the largest spread is 6.3 ps in the
partition (``peak_lag[8]``) and 5.3 ps at the top, and the least is -9.8 ps. We propose a hold
margin of 0.01 ns at both levels, the larger of the two rounded up to 5 ps. The RAM pins keep their
0.1 ns, against a spread of at most 15.8 ps there (``u_acc_ram0.u_macro/A_DIN[7]``).

If the ECO keeps its present order (SDC before extraction), the partition needs 0.015 ns (13.1 ps
at ``scan_out[1]``) and the top 0.045 ns. At the top, 82 of 7,513 endpoints then spread by more than
10 ps: 68 output ports (``echo_data``, ``echo_valid`` and ``scan_out``), whose delays count from
the reference register that was picked from clock arrivals without wires, and 14 registers in
``u_echo_out``, ``u_chip_counter`` and ``u_reg_port``. With the SDC read after the wires every one
of them lies within 10 ps. With the platform's extraction the margin would have to be 0.06 ns (partition) and
0.065 ns (top), and its RAM pins spread by up to 85 ps, close to their 0.1 ns.

Hold buffers
============

The repairs name their hold buffers ``hold`` followed by a number. Area is from the cells' LEF and
power from the sign-off's ``power/instances.tsv`` of each level. In the partition, 328 came from
the tree stage and 75 from global routing, with none from the ECO. At the top, 117 came from the
tree stage, 136 from global routing and 403 from the ECO, which read a fast-corner hold of 0.072 ns
on the platform's extraction against its margin of 0.1 ns (``eco.log``). The table is in the
generated include above.

What was not run
================

The measurements here were made before any layout used ``kit_layer_rc`` or ``kit_extract``. The
new base's layouts, the first that do, are in the run record "New base of speed grade 8", with
their hold buffers and the flow's timing against the sign-off's on the same layout. The ECO stage
there reads its SDC at the start and again after the extraction, with the wires read once more
after it, which puts the wires before the SDC's reference register as the order above does. The fit was
made on release 1.3's two levels alone, at the typical corner, and its capacitance leaves the
levels 5.6% high and 5.0% low. The spread was first measured in func mode only. The shift rows of
the tables above came later, with the sessions of the run record "Clock and timing reports of
release 1.5", and they spread as func within 0.1 ps. The sessions ran in the router's timer;
OpenSTA was not run. ``hold_spread.py`` refuses an endpoint
near the limit without a partner in the other session, and it was seen to do so on a copy of the
partition's sessions with ``scan_out[1]`` taken out of the sign-off's list. ``rc_fit.py`` and
``hold_spread.py`` are measurements, not checks, and have no planted fault in ``make``.
