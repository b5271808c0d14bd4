==============================================
Sign-off at five photons from a clean checkout
==============================================

The layouts of the run record "Closure at five photons" were signed off from a fresh clone of
commit 6bc9c6d, with an empty build folder, by ``make -j3 signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6 THREADS=4``. Make's three jobs let the partition's sign-off, the top's layout and
the project's checks run side by side; the top's sign-off still waits for the partition's. The run
took 48 minutes from the clone to the last check and ended with status 0. Its figures were
committed as ``runs/signoff.csv`` in the commit after it.

The final DEF of each level is byte for byte that of the working build, as the layout runs at a
fixed thread count.

An earlier clean run of commit 8764c0c stopped in the project's checks, with the partition signed
off: the top's side of the partition port budget missed by 0.162 ns at ``u_channel3/rst_n``. The
reset pins then got their own gates (commit 37a8128), and a check on the working build found that
those gates' nets had lost their parasitics in the flow's SPEF, since the nets had the gates'
names (fixed in 6bc9c6d). Both are in the run record "Closure at five photons".

Sign-off
========

::

    SIGNOFF PASS corr_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  mutants      3 of 3 items passed, 1525 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coruh_corr: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that writes the figures; a plain run compares them.

============================== ======================= =======================
figure                         corr_channel            coruh_corr
============================== ======================= =======================
synthesized cells              16,861                  25,116
logic cells after layout       16,107                  23,045
setup slack, slow corner       +1.164 ns               +0.781 ns
hold slack, worst corner       +0.033 ns (fast)        +0.094 ns (fast)
clock skew, latency, slew      0.128, 1.288 ns, 54 ps  0.171, 2.136 ns, 56 ps
power                          25.5 mW                 142.4 mW
static drop                    0.030%                  0.150%
DRC, router violations         0, 0                    0, 0
mutants caught                 96.7%                   93.3%
die                            1,659.84 x 827.82 um    3,400.32 x 2,268.00 um
============================== ======================= =======================

The top's timing takes the partitions from their timing views. The synthesized cells of the
whole design are 25,116 + 4 x 16,861 = 92,560, and its logic cells after layout 87,473.

Project checks
==============

Every check of ``make signoff`` passed, and each check's planted fault failed as it should:

::

    PASS setup func slow: WNS 0.803 ns, TNS 0.000 ns
    PASS hold func fast: WNS 0.104 ns, TNS 0.000 ns
    PASS tdc_capture_setup func slow: slack 4.388 ns from u_tdc
    PASS tdc_capture_hold func fast: slack 0.512 ns from u_tdc
    PASS tdc_skew slow: TDC clock pin at 1.959 ns (late), capture flops within 0.005 ns
    PASS top_side func slow: worst margin +0.758 ns at u_channel3/rst_n (into the partition)
    PASS partition_side func slow: worst margin +2.144 ns at u_channel2/peak_right[3] (out of the partition)
    PASS tdc_ring: 0 cells and 0 Metal1-Metal4 shapes inside, routing blockage missing on: none
    PASS tdc_drop: 0.52 mV, 0.043% of 1.2 V at 9.6 mW (limit 2%)
    PASS channels: 2 plain channels (u_channel0-u_channel1 39.84, u_channel2-u_channel3 39.84 um), 0 over 40.0 um
    PASS chain 0: 3442 flops, 256 bits out as shifted in
    PASS spread/clk: 0.079 ns from the mean at most, limit 0.150 ns
    PASS four_state: no port output unknown after reset, ID read completed
    antenna_strict: 1 passed, 0 failed (no marker)

Flat timing (both netlists, each level's flow SPEF) passed in func and shift at both corners:
setup +0.803 ns slow and +2.413 ns fast, hold +0.275 ns slow and +0.104 ns fast. The top's eight
chains (3,349 to 3,442 flops, each through two partition chains) and the partition's four
(1,252 and 1,253 flops) shifted 256 bits through unchanged. The strict antenna deck found no
marker on either GDS.

Not run here
============

``make handoff`` is not part of ``make signoff``. It was run afterwards in the same build and
passed: every view check passed and each of its six planted faults failed. Density rules and metal fill were not run. Flat timing reads the flow's
nominal SPEF at both corners, not the sign-off's corner extractions.
