=====================================
Flat timing's reference for the ports
=====================================

Release 1.3's flat timing read a hold slack of +0.018 ns at the fast corner, from the input
``strobe_code_start`` to ``u_chip_counter.start_sample``, a path that lies wholly in the top. The
top's own sign-off read +0.088 ns as its worst hold. We looked into why one path timed 70 ps apart
in the two, and which figure the chip should be held to.

The two figures were of different paths. The sign-off's worst hold is a scan hop of the west bus
repeater (``u_bus_east.out_code_chips[92]`` to ``[91]``), which flat timing gives as +0.088 ns too.
On the strobe path the sign-off reads +0.1225 ns, so that path differed by 105 ps.

Both sessions read the same SDC, the same 5% derates, the same ``sg13g2_buf_4`` driver with no input
slew, the same minimum input delay of 0 ns and, for the top, the same extraction. The capture
clock, the data path, the hold time and the required time agree within 1.4 ps. All of the
difference is in the clock pin that each session takes as the input delay's reference: the port
budgets count from the register whose clock latency is nearest the mean of the clock's registers.

Cause and fix
=============

``scripts/flat_setup.tcl`` read the constraints before the parasitics, so the reference was picked
from clock latencies without wires. It fell on a partition register whose latency with wires is
1.073 ns, against a mean of 1.119 ns, which put the strobes 44 ps early. The script now reads the
parasitics first and again after the constraints, as the sign-off's own timing does.

The other 61 ps come from the registers that the mean is taken over. Flat timing sees all 31,904
registers of ``clk`` (mean 1.119 ns at the fast corner). The top's sign-off sees its own 5,372
(mean 1.183 ns), since the partitions are timing views there, and the hand-off SDC of
``coruh_corr`` takes its reference among the same registers. The board is held to that timing, so
the sign-off's figure is the right one for the chip. Flat timing kept the chip-wide mean, which is
61 ps pessimistic for input hold and as much optimistic for input setup. The last section settles
that.

The strobe path, hold at the fast corner, in ns:

=================================== ================ ================ ==============================
                                    flat, as before  flat, fixed      top alone, as the sign-off
=================================== ================ ================ ==============================
reference register's early latency  1.0192           1.0627           1.1240
data arrival                        1.2009           1.2445           1.3057
``start_sample`` late latency       1.2390           1.2390           1.2388
required time                       1.1833           1.1833           1.1832
slack                               +0.0176          +0.0612          +0.1225
=================================== ================ ================ ==============================

The margin is small because ``start_sample`` sits on a late leaf (``clkbuf_leaf_115_clk``, 1.239 ns)
behind 0.182 ns of data path. It still meets hold after the 50 ps hold uncertainty at either
reference, so no change is made. A spare buffer (``spare_x02_y07_buf``, about 61 um away) could go in
series on the path in a metal-only change if more margin were wanted; the path's slow setup slack
is 2.72 ns.

Runs
====

The figures come from ``make top-timing`` with the grade's settings (those of ``make p8-checks``),
run on release 1.3's release build (a clean checkout of cb36fa8), before and after the change to
``scripts/flat_setup.tcl``, and from a session of the top alone that loads the top as the
sign-off's timing script does. After the change the grade's flat hold at the fast corner is
+0.061 ns in both modes (was +0.018 ns) and its fast setup +2.671 ns (was +2.711 ns). The slow
corner, the TDC clock and capture checks and the port budgets did not move, and every planted fault
of ``make top-timing`` still failed with its line. On release 1.2's layouts only the fast setup
moved, from +2.574 to +2.548 ns; hold stays +0.082 ns. The sign-off was not run again, since no
layout changed. ECO 1's flat timing was not run again.

One reference for flat timing and the hand-off
==============================================

The integrator times the chip's pins against its clock pin, with the hand-off SDC. That file names
a register of the top as the reference pin of every port delay, so a budget reaches the board as
the budget plus that register's clock latency. The top's sign-off judges the same budgets against
the same registers, the top's own, since the partitions are timing views there. The top's mean is
therefore the right reference for an integrator's budget. The chip-wide mean belongs to no file that
leaves the project, and on release 1.4 it picks a register whose clock comes 61 ps earlier at the
fast corner than that of the top's reference register.

Flat timing now reads the top's constraints as ``scripts/write_handoff_sdc.tcl`` writes them for
the hand-off, from a session of the top alone at each mode and corner (``make top-timing`` writes
them to ``flat_sdc`` in its output folder). No reference is picked again in the flat session, so
the flat figures rest on the same reference pins as the SDC that the integrator gets. The four
files that flat timing read on release 1.3 and on release 1.4 are byte for byte those of the
corresponding hand-off. A new check fails when a port delay counts from a register inside a
partition, as a chip-wide mean can pick, and it was seen to fail on such a copy of the slow
functional file::

    FAIL reference func slow: clk from u_channel0/code_chips_q[0]$_DFF_PN0_/CLK is no register of the top alone, whose mean the sign-off and the hand-off take

Neither the constraints nor the budgets changed. The figures below are release 1.4's (ECO 2's top
with release 1.3's partition), from ``make top-timing`` with the settings of ``make eco2-checks``
and, before the change, from the previous flat timing scripts on the same files. The sign-off's
come from the top's sign-off report of release 1.4. In ns:

================================== ==================== ==================== ======================
                                   flat, as before      flat, one reference  top's sign-off
================================== ==================== ==================== ======================
``clk`` reference, fast            partition register,  top register,        the hand-off's pin
                                   latency 1.0628       latency 1.1241
strobe path hold, fast             +0.0611              +0.1224
worst hold, fast, func and shift   +0.061 (strobe)      +0.083 (partitions)  +0.088
worst setup, fast, func            +2.671 (``scan_in``) +2.604 (``scan_in``) +2.604
worst setup, fast, shift           +6.487               +6.487               +6.486
worst setup and hold, slow, func   +1.011, +0.316       +1.011, +0.316       +1.013, +0.354
port budgets, slow, func           +1.488, +1.945       +1.488, +1.945
================================== ==================== ==================== ======================

The flat setup at the fast corner now equals the sign-off's. The worst flat hold at the fast corner
moves to a hop of the batch slots inside the partitions, which the top's sign-off does not see.
Release 1.3's layouts gave the same figures. Every planted fault of ``make top-timing`` still failed
with its line. The sign-off and the hand-off were not run again, because neither their scripts nor
any layout changed. Release 1.2 and ECO 1 were not run again, and the typical corner is not flat
timed.

