=====
ECO 2
=====

ECO 2 gives the event counters reads that clear, as a metal-only change on release 1.3's routed
top. While ``CONTROL.READ_CLEARS`` is set, a read of a counter returns its count and clears it in
the same core cycle (interface specification, section Counter reads that clear; plan, section
ECO 2; design review, section ECO 2). Release 1.3's RTL, constraints and layout scripts are
unchanged, and ``make check-release-1-3`` shows that ``make`` still builds its two levels byte for
byte. ``eco2/rtl.patch`` changes ``config_regs`` alone and is applied to a copy of the grade's
sources in ``build/coruh_corr_p8_eco2/src``, which is synthesized for the equivalence check.

Trace and cut table
===================

Synthesis gave ``config_regs`` one write strobe for all its registers: a nor3 (``_13666_``) forms
``plain_write`` from ``acc_valid``, ``acc_write``, the high address bits and the refusal, and a
buffer spreads it to five gates. Four of them feed both counter clears and register writes, so the
strobe could not just be widened. ``scripts/eco2_cuts.py`` finds the strobe as the net nearest
``acc_write`` through which every path to a counter's ``D`` passes, walks its fanout, sorts each
gate by the registers it reaches, and copies the four mixed gates onto a new strobe for the
counters alone. It starts from the registers that synthesis named and fails wherever the netlist
does not have the shape the change relies on. The table it writes, and the generated page "ECO 2
cells", give every spare, its pins and the 12 existing inputs that move.

The first table took 11 cells and placed each copy at the mean place of the cells it joins. The
copy of the nor2 that feeds the windows-dropped and closes-ignored clears then went to
``spare_x16_y07``, 520 um east of the strobe, so the a21oi of the new strobe drove that wire itself,
and an and2_1 copy drove five loads up to 500 um away where release 1.3 had an and2_2 and a buf_4.
The router's timing of that layout::

    eco2: after: slow setup WNS 0.124 TNS 0.000, hold WNS 0.377 TNS 0.000 ns
    1.029    5.788 ^ spare_x13_y07_a21oi/Y (sg13g2_a21oi_1)
    0.621    6.923 v spare_x13_y07_and2/X (sg13g2_and2_1)

The script now copies a buffer below a copied gate as well, as synthesis sized those buffers for
the far loads, and puts each copy on the spare nearest the gate it copies. That takes 12 gates and
one flop from three groups, and the strobe's gates drive short wires only:

=================== ===== ========================================
cell                count groups
=================== ===== ========================================
``sg13g2_nor2_1``   2     x12_y07, x13_y07
``sg13g2_and2_1``   2     x12_y07, x13_y07
``sg13g2_a21oi_1``  1     x13_y07
``sg13g2_inv_2``    1     x13_y07
``sg13g2_nand2_1``  2     x13_y07, x13_y06
``sg13g2_buf_2``    2     x13_y07, x13_y06
``sg13g2_mux2_1``   2     x12_y07, x13_y07
``sg13g2_dfrbp_1``  1     x12_y07
=================== ===== ========================================

``doc/images/coruh_corr_eco2_cells.png`` (``make pictures-eco2``) shows the spares taken in red
and the cells whose inputs move in blue, x 2,143 to 2,996 um and y 1,105 to 1,371 um; the empty
band between them is the east bus repeater's region. The farthest existing cell that a spare joins is 606 um away, the two far clears that the copied
buffer drives, as release 1.3's buffer did. The ``READ_CLEARS`` flop takes ``clknet_leaf_53_clk``,
an ungated leaf of seven sinks (eight with the flop; the script walks it to the ``clk`` port through
buffers alone), and ``reset_branch_3_3``, a branch of the core reset tree that drives four of the
tree's buffers. The reset nets are dont-touch, so the script lifts the mark for that one
connection.

The stage
=========

``flow/coruh_corr/eco2.tcl`` reads release 1.3's routed database and the sign-off extraction of
each corner, takes each spare's inputs off their tie cells, connects the table's pins, checks that
no cell was added, moved, removed or resized, destroys the wires of the 40 nets whose pins changed
and routes them from an incremental global route. The fill stays. The stage takes about ten
seconds and writes the same DEF each time (``683384b6...``). "after" times the router's own
extraction, the others the sign-off's::

    eco2: release 1.3: slow setup WNS 0.986 TNS 0.000, hold WNS 0.354 TNS 0.000 ns
    eco2: release 1.3: fast setup WNS 2.560 TNS 0.000, hold WNS 0.088 TNS 0.000 ns
    eco2: spare_x12_y07_flop/RESET_B joins the dont-touch net reset_branch_3_3
    eco2: spare_x12_y07_flop on clknet_leaf_53_clk, an ungated leaf of clk with 8 pins besides its driver
    eco2: 40 nets routed again, listed in touched_nets.txt
    eco2: after: slow setup WNS 1.020 TNS 0.000, hold WNS 0.377 TNS 0.000 ns
    eco2: after: fast setup WNS 2.565 TNS 0.000, hold WNS 0.104 TNS 0.000 ns
    eco2: 0 slew, 0 capacitance, 0 fanout violations

The worst paths through the new nets have +1.471 ns of setup at the slow corner (``acc_addr[4]`` to
``photons_loaded[3][21]``) and +0.185 ns of hold at the fast corner (into the flop's ``D``). The
other sinks of the flop's leaf keep at least +0.168 ns of hold at the fast corner, and the reset
branch's other loads +6.318 ns of recovery (slow) and +0.694 ns of removal (fast).

Routes and masks
================

``make eco2-routes`` compares the nets of both DEFs: 40 nets differ, the 14 new ones and 26 of
release 1.3's, all of them on the touched list, and no untouched net moved. The one clock net among
them is the flop's leaf, ``clknet_leaf_53_clk``. Two tie nets now drive nothing and carry no wire.

``make eco2-masks`` compares the ECO's GDS with release 1.3's cell by cell and layer by layer. Only
the top cell differs, and only on these layers, all of them in the plan's mask list
(``eco2/masks.txt``)::

    Layers that differ: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    PASS mask_compare: 9 layers and 1 cell differ (413 cells compared in 14.8 s)

Metal1 changes only by the bottom pads of new Via1 cuts. Every base layer, TopVia1, TopMetal1,
TopVia2 and TopMetal2, the partition and every standard cell are unchanged. The check fails, as it
must, on a GatPoly box, a cell moved by one site, a TopMetal2 box and a Metal5 box with Metal5 left
out of the list.

Reach of the spares
===================

The run record "Speed grade 8" said that every cell has a spare group within about 124 um, half the
diagonal of the 175 um grid. That holds only where the grid has a group at every point.
``make eco2-spare-reach`` measured release 1.3's routed layouts, from each cell's centre to the
nearest group's centre:

=================== ====== ============ ======== ======== ==============
level               cells  largest (um) p95 (um) p99 (um) beyond 124 um
=================== ====== ============ ======== ======== ==============
``corr_channel_p8`` 28,554 156.9        127.1    144.1    6.4%
``coruh_corr_p8``   28,549 973.4        183.3    319.8    12.5%
=================== ====== ============ ======== ======== ==============

In the top the farthest cells are in the channels and the corridor (a reg_clk buffer 973 um from a
group), and in the spine the repeater regions (up to 367 um). The partition's worst, 157 um, is
beside a RAM pair.

Sign-off in the working build
=============================

``signoff run signoff/coruh_corr_p8_eco2.toml -j 6`` on the working build (31 minutes) passed every
physical, logical and timing check, the frozen check and the goals, and failed the function group,
since ``tests/cases/p8/registers`` expects bit 1 of ``CONTROL`` to read 0 after a write of 1, as
in release 1.3::

    PASS  frozen       8 of 8 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  rtl          6 of 6 items passed, 757 s
    PASS  slack        45 of 45 items passed, 664 s
    FAIL  bench        14 of 15 items passed, 520 s
    SIGNOFF FAIL coruh_corr_p8_eco2 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, record

The ECO's bench reads the ECO's own registers case, in which the model knows ``READ_CLEARS``. The
frozen check found ports, pins, pin order, outline, placement and base layers unchanged, and the
clock tree with one change, the flop listed under ``except``: cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 40. The project's checks on the ECO's layout
(``make eco2-checks``, 18 minutes) all passed, each also failing on its planted faults: scan shift
through the eight chains (3,983 to 4,076 flops, 256 bits each), flat timing at both corners and
modes (setup +1.011 ns slow, hold +0.061 ns fast), the TDC clock (0.002 ns) and capture, port
budgets, the layout and floorplan checks, the four-state simulation of the patched RTL and the
strict antenna deck.

Release run
===========

A fresh clone of commit fb4e176 was placed beside the locked limits, so that the sign-off's lock
check applies (the release runs of 1.2 and 1.3, in clones elsewhere, report it not applicable), with
an empty build folder. It ran, at four threads a tool:

1. ``make check-release-1-2 check-release-1-3`` (6 minutes): release 1.2's nine and release 1.3's
   six routed files equal, byte for byte, and the planted byte of each caught.
2. ``signoff run signoff/corr_channel_p8.toml --release`` (16 minutes), beside
   ``make -j2 p8-seeds p8-checks eco2-checks`` (30 minutes). The partition gave SIGNOFF PASS with
   the release bars (29 checks, lock included, record 17 of 17). Every project check on the grade
   and on ECO 2 passed and every planted fault failed as it should; no track over at any placer
   seed; ECO 2's mask comparison, route moves and spare reach as above.
3. ``signoff run signoff/coruh_corr_p8_eco2.toml --record`` (28 minutes): SIGNOFF PASS, 31 checks,
   lock, frozen (8 of 8), goals (9 of 9), levels and the kit's extra DRC rules included. Its figures
   were committed in that clone as commit f965fab, which is release 1.4.
4. At f965fab, ``signoff run`` with ``--release`` of ``coruh_corr_p8`` and ``coruh_corr_p8_eco2``
   side by side (18 minutes each), then ``make handoff-eco2`` (5 minutes). Both gave SIGNOFF PASS
   with the release bars: the grade's top 31 checks (lock, record 18 of 18, goals 3 of 3), ECO 2
   32 checks (lock, frozen 8 of 8, goals 9 of 9, record 18 of 18). The release DRC left out the
   kit's extra rules, as at every release of this size; they passed in the recording run. The
   hand-off passed every view check with its planted bad copies, the ``verdict`` fault included,
   at release 1.3 (``build/handoff_p8``) and at release 1.4 (``build/handoff_eco2``). The top's
   abstract equals release 1.3's and every partition and TDC file is unchanged; the 14 files that
   differ are the top's GDS, netlist, three SPEF files, three timing views and six SDC files.
   Every step ended with status 0, in 87 minutes from the clone to the hand-off.

::

    SIGNOFF PASS corr_channel_p8: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 137 s
    PASS  drc          3 of 3 items passed, 1653 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS coruh_corr_p8_eco2: 31 passed; not applicable: rebuilt, faults, record
    (release bars, at f965fab)
    SIGNOFF PASS coruh_corr_p8: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS coruh_corr_p8_eco2: 32 passed; not applicable: rebuilt, faults
    handoff-eco2: 14 files differ from release 1.3's: coruh_corr.gds coruh_corr.v coruh_corr_fast.lib ...

The three mutants that survive the ECO's bench in the recording run are the grade's: the east
repeater's ``out_sweep_start`` without its reset, and ``carry_left_missing`` and ``has_start[7]``
inverted in the peak detection of two channels. None is in the new logic. Mutants caught: 28 of 30
over all modules and 19 of 20 in control logic; coverage 99.4% of lines and 98.8% of branches.
The ECO's layout in the clone, built at four threads, is the same DEF and GDS as the working
build's at eight.

Before and after
================

Release 1.3's recording run against ECO 2's recording run in the release clone (project checks
from ``make eco2-checks`` in the same clone):

========================================== =============== ===============
figure                                     release 1.3     ECO 2
========================================== =============== ===============
placed cells                               29,225          29,225
cell area (um2)                            580,038         580,038
setup slack, func slow (ns)                +1.013          +1.013
setup slack, func fast (ns)                +2.604          +2.604
hold slack, func fast (ns)                 +0.088          +0.088
hold slack, func slow (ns)                 +0.354          +0.354
setup slack, shift slow (ns)               +4.926          +4.926
flat setup, func slow (ns)                 +1.011          +1.011
flat hold, func fast (ns)                  +0.061 (a)      +0.061
port budgets, top and partition side (ns)  +1.490, +1.945  +1.488, +1.945
clock skew (ns)                            0.175           0.175
power, workload, typical (mW)              136.25          136.25
wire length (um)                           3,020,596       3,023,240
vias                                       239,145         239,253
static drop, core                          0.119%          0.119%
========================================== =============== ===============

(a) with the corrected flat timing of run record "Flat timing's reference for the ports"; the
recording run of release 1.3 read +0.018 ns.

Not run
=======

Density and metal fill were not run. Pattern generation was not run, so the faults that scan can't
reach because ``READ_CLEARS`` is outside the chains (plan, section ECO 2) rest on reasoning.
