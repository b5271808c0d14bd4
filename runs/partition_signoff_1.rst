===============================
Partition: first whole sign-off
===============================

The partition went from synthesis to GDS with ``make corr_channel`` on the RTL of commit c9c81fa and
the stages of commit daf61d7, at four threads, in about two minutes, and the sign-off ran whole on
it (``signoff run signoff/corr_channel.toml``, 25 minutes at four cores).

Result
======

Every layout, timing and deck check passed: 27 checks. Two items were not met.

* ``mutants``: 22 of 30 caught (73%, the bar is 85%), with 13 survivors, most of them in
  ``peak_pick`` around saturated runs and the rank selection across blocks. The partition is tested
  in the top's testbench, so the answer is better tests there.
* ``record``: there was no row yet in ``runs/signoff.csv``.

Lines from the report::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    OPEN  mutants      2 of 3 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught

========================== ==========================
figure                     value
========================== ==========================
die                        1,759.68 x 971.46 um
setup slack (worst)        +1.077 ns
hold slack (worst)         +0.047 ns
clock skew                 0.112 ns
clock latency (slow)       1.289 ns
clock slew                 55 ps
port skew                  0.054 ns
cell area                  641,759 um2
synthesized cells          21,695
power, workload            28.1 mW
static drop                0.03% of VDD
router violations          0
========================== ==========================

Utilization by the specification's definition came to 50.6% after routing, under the 52% target,
since the outline was sized for the growth of a clock that misses, and this one met with a
margin. The drop of 0.03% is read with the grid fed at all of its TopMetal1 pin shapes; the real
feed comes through the top's TopMetal2 straps, and its share is judged at the top.
