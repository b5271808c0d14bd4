=======================================
Clock and timing reports of release 1.5
=======================================

Release 1.6 puts clock gates at the roots of unit subtrees, one behind each partition's ``clk`` pin
and others at the top, so we need figures of the clock tree and of the gates' enables before and
after, and the doorway and TDC checks must read clock paths that pass a gate. ``make clock-report``
gives them for the spin's two levels, and ``make hold-spread`` now also measures the hold spread in
shift mode. Both ran on copies of release 1.5's routed levels, whose DEF, netlist and extraction
are those of the release run (commit 2e761ef), with the scripts of commit 3a387dd. The sign-off
figures quoted are that release run's.

Clock tree
==========

``scripts/clock_report.tcl`` times each level from its routed netlist and the sign-off's extraction
at the corner, in OpenROAD, in both modes at both corners. A sink's arrival is taken midway between
early and late, as the sign-off's mean clock arrival takes it, and a register counts as gated when
the walk up its tree from its clock pin meets a clock gate before the ``clk`` port. The partition's
mean (1.318 ns, slow) and spread (0.112 ns) are the sign-off's ``clock_arrival`` and
``clock_skew_ns`` of the same layout.

================= ========== ============ ======== ================ ================
level, corner     registers  insertion    spread   gated (spread)   ungated (spread)
================= ========== ============ ======== ================ ================
partition, slow   6,625      1.254-1.366  0.112    4,128 (0.112)    2,497 (0.101)
partition, fast   6,625      0.525-0.592  0.068    4,128 (0.068)    2,497 (0.056)
top, slow         5,370      1.961-2.154  0.193    3,070 (0.183)    2,300 (0.191)
top, fast         5,370      0.884-0.976  0.093    3,070 (0.084)    2,300 (0.093)
================= ========== ============ ======== ================ ================

Times are in ns. In release 1.5 the partition's gated registers are the slot banks and the top's are
the queues, the code server's copy and bus registers, ``peak_refine`` and ``echo_out``. Gated and
ungated registers arrive at the same mean within 7 ps, so the gates' own delay is balanced by the
tree.

OpenSTA's worst skew is not the spread between registers. In the partition it lies between
``u_channel_ctrl.sweep_running`` and the clock pin of a slot gate (1.147 ns setup, 0.686 ns hold,
slow), because the gates sit near the root (0.47 ns) and take their enables from leaf registers. The
enables keep at least 1.68 ns of setup slack all the same. At the top the partitions' ``clk`` pins
arrive at 0.77 to 0.83 ns (slow), and their own insertion is in their views, so the worst skew is
1.644 ns to ``u_channel3/clk``, and 1.124 ns with the views' insertion counted
(``-include_internal_latency``), to the code server's bus gate.

Clock-gate enables
==================

Every enable of the 32 gates in the partition and the 100 at the top is timed in both modes and
at both corners. The worst setup slack is +1.679 ns in the partition (slot gate
``g_slot[6].g_bank[1].u_gate_high``, slow, func) and +1.737 ns at the top (``u_photon_queue1``
entry 13, from ``u_tdc_capture``). The worst hold slack is +0.553 ns in the partition and
+0.348 ns at the top (``u_photon_queue2`` entry 12, fast). In shift the hold figures are the same
and setup has the 40 ns period.

Doorway budgets and TDC clock
=============================

``scripts/port_budgets.tcl`` had two faults, which the new gates would have made worse. It took
the launch and capture clock at the first ``/CLK`` pin of each path report, and with a gate on the
way that is the gate's clock pin. In release 1.5 that already happened on 112 peak ports, whose
capture registers in ``peak_refine`` sit behind entry gates. It also took the data arrival from
the last ``data arrival time`` line, which is the slack summary's negated copy, so every
capture-side margin came out larger by twice the arrival. The worst margins that it printed were
therefore launch-side ones, and the capture sides were not checked. The parse is the one that the
check was written with (commit 9a71199), so the port-budget margins of earlier run records are
launch-side margins too. Both figures now come from the path's own startpoint and endpoint, and the
script prints the worst path slack each way.

============================== ============================== ==========================
figure (func, slow)            before                         after
============================== ============================== ==========================
mean clock arrival at the      2.046 ns                       2.074 ns
doorway registers
top side, worst margin         +1.526 ns                      +0.145 ns
                               (``u_channel3/rst_n``)         (``u_channel2/peak_left[2]``)
partition side, worst margin   +1.778 ns                      +1.093 ns
                               (``u_channel2/peak_right[1]``) (``u_channel3/rst_n``)
worst path slack into and out  not printed                    +2.647 ns, +2.364 ns
of the partitions
============================== ============================== ==========================

The top's side of the readback path from ``peak_left[2]`` to ``u_config_regs.readback_word[2]``
uses all but 0.145 ns of its half period. The partition's output reaches its edge at 3.605 ns and
then passes seven buffers and two gates of the readback mux across the spine.

The TDC clock check found its 39 capture flops within 0.012 ns (slow) and 0.006 ns (fast) of the
TDC clock pin, against the 0.5 ns limit and the 0.15 ns target.

Gates at the roots
==================

Release 1.6's layouts do not exist yet. ``make clock-report-root-gates`` therefore plants a clock
gate between each level's ``clk`` port and the first cell of its tree, in copies of the netlist and
of the extraction (``plant_fault.py root_gate``), and runs the whole report on them. It passed:
all 6,625 partition registers and all 5,370 top registers read as gated, the top's queue and
``peak_refine`` registers behind two gates, and the port budgets and the TDC check read their
paths through the new gate. The planted gate is an unplaced ``sg13g2_slgcp_1`` on a lumped wire
that drives the whole root net, so it delays the partition by 0.23 ns and the top by 0.33 ns, and
its figures (top-side margin +0.051 ns) say nothing of release 1.6. On that copy the old
port-budget script took the top's planted gate's clock pin for every register's, put the mean
clock arrival at 0.038 ns instead of 2.515 ns and failed both sides (-0.830 ns and -0.816 ns).

Hold spread in shift mode
=========================

``make hold-spread`` now also times each level with the sign-off's shift constraints, in the
flow's two-corner session with the kit's extraction and the SDC read after the wires (as the ECO
stage of release 1.5 repairs), and in the fast corner alone with the sign-off's SPEF. The spread
is again flow minus sign-off at each endpoint under 0.3 ns in either session, and the 10 ps margin
of the ECO stage is held against each kind of endpoint (RAM pins against their 0.1 ns). The full
tables are in the generated includes below, release 1.3's in the run record "Flow parasitics and
hold margin".

======================= ===== =========== ================ ============== =========
level                   mode  registers   output ports     partition      RAM pins
                              and cells                    pins
======================= ===== =========== ================ ============== =========
corr_channel_p8 (1.3)   func  +5.2        +6.3             --             +15.8
corr_channel_p8 (1.3)   shift +5.2        +6.3             --             +15.9
coruh_corr_p8 (1.3)     func  +5.3        +3.1             --             +6.8
coruh_corr_p8 (1.3)     shift +5.3        +3.1             --             +6.8
corr_channel_p8lp (1.5) func  +6.9        +1.7             --             +14.7
corr_channel_p8lp (1.5) shift +6.9        +1.7             --             +14.7
coruh_corr_p8lp (1.5)   func  +7.5        +16.3 (65 over)  +20.7 (1 over) +7.3
coruh_corr_p8lp (1.5)   shift +7.4        +16.3 (65 over)  +20.7 (1 over) +7.2
======================= ===== =========== ================ ============== =========

The largest spread of each kind of endpoint is in ps, and the count over the margin is given where
there is one.

Shift spreads as func on both releases, within 0.1 ps, since hold does not depend on the period and
the same paths are near the limit. The 10 ps margin covers every register and every RAM pin of both
releases in both modes. It does not cover two kinds of endpoint at release 1.5's top:

* 65 of the 70 output ports (``echo_data`` and ``echo_valid``, up to +16.3 ps). Their delays count
  from the SDC's reference register, which the two-corner session picks over both corners and the
  fast session over one. Neither is the sign-off's own: in the router's timer the fast session
  takes ``u_photon_queue3.g_entry[14].stored[21]`` (0.974 ns), where the sign-off's OpenSTA session
  takes ``u_bus_west.out_code_chips[122]`` (0.881 ns) and reads the output hold 69 ps better
  (0.134 ns at ``echo_data[31]``, against 0.065 ns). Against the sign-off itself the flow reads
  these ports 55 ps worse, on the safe side.
* ``u_channel2/scan_in[0]``, +20.7 ps, a partition pin whose sign-off hold slack is 0.241 ns. The
  flow's session with the sign-off's SPEF reads it within 0.3 ps, so the spread lies in the flow's
  extraction of the top's scan net.

Against the sign-off proper, then, the 10 ps margin falls short only at ``u_channel2/scan_in[0]``,
by 10.7 ps, where the sign-off reads 0.241 ns of hold. A margin of 25 ps would cover it.

.. include:: flow_parasitics_spread_1_5.rst

What was not run
================

No layout of release 1.6 was timed; the planted root gates stand in for it, and they test only
that the scripts read gated trees. The sign-off-like session of ``make hold-spread`` runs in the
router's timer, and at output ports it reads hold 42 to 69 ps below the sign-off's at all four
levels measured. At release 1.5's top that was traced to the port reference register, and at the
others it was not traced. An OpenSTA session of it would need the layout as DEF, since OpenROAD
cannot read the router's database. The clock report was not run on release
1.3's layouts. Shift-mode insertion delays are written but not tabled, since the tree is the same.
The report's planted faults are a session without its SPEF, a cut gate table and a cut TDC log;
the walk up the tree has no fault of its own beyond the planted root gates.

.. include:: clock_report_1_5.rst
