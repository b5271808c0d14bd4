==================================
Project checks in the layout tool
==================================

The project's timing and layout checks ran in OpenSTA and OpenROAD, and most of them had been seen
to fail on one bad input only. This run moved them to the layout tool (``$(LAYOUT)``) and gave
every item of the top's layout and floorplan checks a planted fault of its own. All of it ran on
a copy of the release-1.0 build (commit 2109335), whose layouts were not rebuilt.

Open tools against the layout tool
==================================

Each check first ran in both tools on the same files. Every PASS line was the same, and so was
every verdict on the bad inputs. The layout tool took 1 to 5 s a check, against 1 to 211 s.

================================== ================= ===========
figure                             OpenSTA, OpenROAD layout tool
================================== ================= ===========
flat setup, func, slow             +0.803 ns         +0.803 ns
flat setup, shift, slow            +4.867 ns         +4.866 ns
flat hold, fast                    +0.104 ns         +0.104 ns
port budget, top side              +0.758 ns         +0.758 ns
port budget, partition side        +2.144 ns         +2.136 ns
TDC clock pin, fast                0.876 ns          0.877 ns
TDC skew, slow and fast            0.005, 0.003 ns   0.005, 0.003 ns
TDC supply drop                    0.52 mV           0.60 mV
TDC drop, planted fault            112 mV            465 mV
================================== ================= ===========

The timing figures differ by 8 ps at most. The drop differs more, and a hand estimate sides with
the layout tool: four 10 um straps of TopMetal2 carrying 2 mA each to the TDC's four rails give
0.48 mV, and the TopVia2 stacks, ten cuts at 2.2 ohm, add 0.11 mV. With the straps a thousandth as
wide the same estimate gives about 478 mV. The picture step and the CI placement check stay in
OpenROAD.

Planted faults
==============

Every fault of the verification plan's table failed with its item's line, for example::

    FAIL setup func slow: WNS -0.534 ns, TNS -11.480 ns
    FAIL tdc_drop: 465.00 mV, 38.750% of 1.2 V at 9.6 mW (limit 2%)
    FAIL channels: 2 plain channels (u_channel0-u_channel1 40.84, u_channel2-u_channel3 39.84 um), 1 over 40.0 um
    FAIL partitions: 4 of 4 placed, north R0 and south MX: {u_channel0 MX FIRM}
    FAIL scan_chains: 8 chains of 937 641 844 844 844 844 844 845 flops: {chain 1 breaks after 641 flops (0 successors)} {203 scan flops in no chain}
    FAIL utilization: 53.2% (limits 51.5% to 52.5%)
    FAIL four_state: echo_valid unknown in 399 of 399 samples

No single buffer could fail flat timing. The worst doorway path is the reset into channel 3, with
+2.122 ns at the slow corner. Of the 565 buffers on the partition's reset paths, the best one
made a delay cell alone (``rebuffer2106``) left +1.264 ns, and on the data paths, with 3.36 ns or
more, no swap took more than 0.63 ns. The fault therefore makes delay cells of four buffers in series on that path
(``rebuffer1716``, ``load_slew5401``, ``load_slew5402``, ``rebuffer1775``), which gives
-0.534 ns. The hold slack of the doorway paths at the slow corner is +1.545 ns.

Weaknesses found and fixed
==========================

=============================================== ================== ====================
bad input                                       before             after
=============================================== ================== ====================
routed partition at 53.2% utilization           PASS (45% to 56%)  FAIL utilization
top DEF without signal wires, grid kept         PASS every item    FAIL sections
``u_channel1`` out of its row                   PASS, one channel  FAIL channels
``echo_valid`` without its reset                exit status only   ``FAIL four_state: echo_valid unknown``
CI floorplan fault                              exit status only   ``FAIL accumulator_rams``
=============================================== ================== ====================

The routed partition is now held to 51.5% to 52.5% (``make partition-checks``), and the placed
one in CI keeps the wide window. The top's layout check counts only routed signal nets towards its
sections, since the power grid alone had passed, and it wants one plain channel in each row.

Not run
=======

The sign-off itself and ``make signoff`` as a whole were not run again. The checks and faults
ran target by target: ``top-checks``, ``partition-checks``, ``check-floorplan``, ``four-state``,
``clock-tree``, ``scan-shift``, ``top-scan-shift`` and ``antenna-strict``. Flat timing's
parasitics, hold and TDC capture items, the clock tree's tree and sinks items and most items of
the partition's floorplan check have no fault of their own.
