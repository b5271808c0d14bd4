=========================
Code server area recovery
=========================

The code server held about 7,200 of the top's cells because it aligned every photon twice over. A
128-bit rotation in two registered steps (a 16-way and an 8-way select) made the tail, a mask
register chose between two rotated pairs, and a second pipeline of 397 registers shifted the
register copy of chips 0 to 259 into place for the head of every photon, wrapped or not. Commit
3fd3ea0 replaces both with one shifter of eight steps (1,162 two-input selects) that makes 130
chips a cycle and is used three times a photon, as the specification's section on the code server
describes: two tail passes from the last four RAM words in chip order, and head passes from the
copy, merged into the beat register from a threshold bit. A segment that does not wrap leaves the
third pass idle, so every photon still takes three cycles and ``D`` stays 7. The sweep control now
leaves the server one cycle earlier, so the partitions sweep one cycle sooner.

Synthesis
=========

Both runs used the flow's synthesis script on the top at the slow corner with the 7.5 ns clock,
with the partition's slow timing view of the build at commit c31131d, one run on c31131d and one on
3fd3ea0. They were run outside make, because the partition's synthesis stamp covers every RTL
file and make would have rebuilt the partition first. Cell counts include buffers and ties.

================================ ============ ============
figure                           c31131d      3fd3ea0
================================ ============ ============
top cells                        25,108       22,284
top registers                    6,846        6,130
top area with partitions (um2)   6,012,434.8  5,957,910.2
================================ ============ ============

The top lost 2,824 cells and 716 registers. Its area is given with the partitions counted at their
outline, so only the difference, 54,525 um2 of cells, is the code server's gain.

By the layout estimate of synthesis the worst register-to-register path meets 7.5 ns with 0.29 ns
to spare, into ``peak_refine``, and no code-server path is among the four worst of that kind.
The register-clock miss of 3.31 ns is the scan path from the partitions to ``scan_out`` that the
layout closes, as before (3.32 ns at c31131d). The plain path report, with longer wires and no
repair, gives the server's worst path as -0.75 ns from ``first_chip`` to ``base`` (the segment
start, whose logic did not change) and -0.23 ns into the beat register. At c31131d its worst was
-0.57 ns into ``coarse_pair``. Placement and the tree have not been run on the new server.

Testbench
=========

The locked testbench ran on both commits with the lock, design and bench groups of the sign-off.
Both passed all ten runs of ``design.json``. The lock group reported nothing to compare in this
checkout, and ``git diff c31131d`` shows no change to ``tb/`` or ``tests/cases``.

============================== ========= =========
figure                         c31131d   3fd3ea0
============================== ========= =========
bench runs passed              10 of 10  10 of 10
photon rate (Mcounts/s)        5.208     5.208
window latency (cycles)        312       311
============================== ========= =========

The size check elaborated P = 4, 8 and 10 and stopped P = 3 and 11, and the four-state simulation
after reset passed, both on 3fd3ea0.

Not run
=======

Floorplan, placement, global route and the congestion map of the top, equivalence, mutants,
coverage and power were not run on the new server. The effect on the spine's wiring is therefore
unmeasured. The server no longer has the 260-bit head pipeline beside the RAM strip, but its one
shifter still spans the strip between the two code RAMs.
