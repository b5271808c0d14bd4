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
the sign-off's figure is the right one for the chip. Flat timing keeps the chip-wide mean, which is
61 ps pessimistic for input hold and as much optimistic for input setup. We list that as open.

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
