==================================
Flat timing with corner parasitics
==================================

Flat timing, the TDC clock check, the port budgets and both levels' timing views read the flow's
own SPEF (``final.spef``) until commit 00bedb5, at the slow and at the fast corner alike. Each
level's sign-off, however, times its slow corner and its fast corner from extractions of their own.
So the hierarchical evidence was one RC corner short of each level's own sign-off. We now take the
sign-off's extraction of each level at each corner (the parasitics group of its run, ``make``
stage ``extract``) and read it everywhere that a corner is timed.

The sign-off writes one extraction with the kit's rules and scales its capacitance by its
``*C_UNIT`` line, 1.12 pF at the slow corner, 1 pF at the typical and 0.88 pF at the fast. Both the
router's timer and OpenSTA read the scale, so nothing had to be left on the nominal file. The
flow's own extraction uses the platform's rules and comes out 4% above the kit's typical one (the
partition's nets add up to 191.1 pF in ``final.spef`` and 183.7 pF in the typical extraction).
Against the flow's file the slow corner therefore carries 7.7% more capacitance and the fast
corner 15% less.

Same layout, other parasitics
=============================

To see the change alone, flat timing and the port budgets were run in OpenSTA on the routed
layouts of release 1.0 (commit 2109335), once with the flow's SPEF and once with the sign-off's
extraction of the same DEF files.

.. list-table::
   :header-rows: 1

   * - figure
     - flow SPEF
     - corner extraction
   * - setup, func, slow
     - +0.803 ns
     - +0.776 ns
   * - hold, func, slow
     - +0.275 ns
     - +0.306 ns
   * - setup, func, fast
     - +2.413 ns
     - +2.440 ns
   * - hold, func, fast
     - +0.104 ns
     - +0.082 ns
   * - setup, shift, slow
     - +4.867 ns
     - +4.785 ns
   * - setup, shift, fast
     - +6.419 ns
     - +6.442 ns
   * - TDC capture setup (slow) / hold (fast)
     - +4.388 / +0.512 ns
     - +4.386 / +0.513 ns
   * - port budget, top side (``u_channel3/rst_n``)
     - +0.758 ns
     - +0.582 ns
   * - port budget, partition side (``u_channel2/peak_right[3]``)
     - +2.144 ns
     - +2.026 ns
   * - mean clock arrival at the port registers (slow)
     - 1.885 ns
     - 2.091 ns

The worst setup path stays the same, into ``u_echo_out.echo_data[49]``. The endpoints that lost
most at the slow corner are the clock-gate enables in the partitions' batch slots
(``u_batch_slots.g_slot[4].g_bank[1].u_gate_high.u_cell/GATE``, 3.002 to 2.599 ns in every
partition), whose enable nets are long and fan out widely. The port-budget margins fall because
the clock tree's insertion delay at the slow corner grows by 0.21 ns with the extra capacitance,
and the budget is counted from the mean clock arrival at the port registers.

At the fast corner the worst hold endpoint moves from
``u_batch_slots.g_slot[2].g_bank[1].code_high[55]`` to ``g_slot[3].g_bank[1].code_high[36]``
(scan data inputs, +0.104 to +0.082 ns). Both are shift paths between neighbouring flops inside a
partition, and with less capacitance the data arrive earlier than the capture clock moves. The
partitions' reset pins lost up to 0.095 ns of hold (``u_channel3/sweep_start_q/RESET_B``, 1.679 to
1.584 ns), still far from the limit.

Timing views
============

With the layout of the partition unchanged, its slow view's output arcs are 0.075 to 0.176 ns
later than those written from the flow's file (``scan_out[0]`` most), and the fast view's 0.010
to 0.043 ns later. The fast view grows despite the lower capacitance because the kit's rules give
far more resistance than the platform's: the partition's wire resistances add up to 4.18 MOhm in
the sign-off's extraction and 0.94 MOhm in the flow's. The views of each corner are written in a
session of their own.

Not checked here
================

The sign-off's extraction has no separate corner rules of its own, only the capacitance scale,
so the resistance is the same at every corner. The figures of the rebuilt layouts are in the run
record of release 1.0.1.
