==========================
New base of speed grade 8
==========================

Release 1.5 is the first step of the grade's power recovery. It has release 1.4's function with
ECO 2's change in ``config_regs`` as ordinary RTL, on release 1.3's die, outline and signal pins,
and it is placed and routed again at both levels (``corr_channel_p8lp`` and ``coruh_corr_p8lp``).
Three things change in the flow: the wire estimates before routing are fitted to the sign-off's
extraction, the ECO stage repairs hold on an extraction made as the sign-off makes it, and power
and drop are signed off over the photon stream instead of the whole workload run. The figures in
the tables come from the release run below (commit 2e761ef), except where the text names another
run.

Sources
=======

``make p8lp-src`` copies ECO 2's sources and renames the partition module (``p8lp/rtl.patch``,
which changes only the module's name, its size message and the four instances). No other line of
the RTL changes, and the testbench is ECO 2's as it stands. ``READ_CLEARS`` is now a register that
synthesis names ``u_config_regs.read_clears``, which the scan swap makes a scan flop like every
other. The scan shift of the routed top found it as element 411 of top chain 2 (``make
p8lp-checks``, which requires it in exactly one chain and fails when a spare flop is required
instead).

``make p8lp-equiv`` proves the spin's synthesized top, its partition module named back to
``corr_channel_p8``, equal to ECO 2's patched RTL from both resets with ``scan_en`` at 0::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run
    starts from a reset ... rst_n=0, reg_rst_n=0, all at once ...

The same job against a copy of that RTL in which ``READ_CLEARS`` takes bit 2 of the write data
ends ``NOT-EQUIVALENT (exit 1)``, as it must. Without the reset the job found no relation between
the top's registers and ended without an answer, so the proof holds from reset only. Both levels'
sign-off runs proved their netlists equal to the spin's RTL (``equiv`` and ``rtl``, 6 of 6 items
each) and ran the bench on both netlists (``gatesim``, 18 and 24 items).

Parasitics and hold
===================

The run record "Flow parasitics and hold margin" fits the layer R and C to the sign-off's typical
extraction of release 1.3 and measures the per-endpoint hold spread. The spin uses both
(``LAYER_RC=fitted`` and ``FLOW_EXTRACTION=signoff`` in ``p8lp/``). The ECO stage extracts with
the kit's rules, cut resistances and corner scale, reads the SDC again once the wires are in, and
repairs hold to 10 ps, the spread of release 1.3's logic endpoints (at most 6.3 ps) rounded up.
The RAM pins keep their 0.1 ns. On the spin's own layouts the ECO stage's timing and the sign-off's
read as follows (ns, functional mode):

=================== ================ ================ ================ ================
level               slow setup       slow hold        fast setup       fast hold
=================== ================ ================ ================ ================
partition, flow     +0.827           +0.230           +2.509           +0.064
partition, sign-off +0.876           +0.228           +2.512           +0.064
top, flow           +1.248           +0.274           +2.714           +0.078
top, sign-off       +1.358           +0.295           +2.719           +0.090
=================== ================ ================ ================ ================

Fast-corner hold now reads the same in the flow and in the sign-off in the partition, and 12 ps
worse in the flow at the top, where the platform's extraction read 11 ps (partition) and 16 ps
(top) too well on release 1.3 (design review, case P4). The flow errs on the safe side at every
corner. Slow setup stays pessimistic in the flow by 49 ps in the partition and 110 ps at the top,
which the fit record traces to the flow's extractor giving 1.6 to 3.8% more capacitance. The
partition's ECO stage found no miss and left its layout as routed. The top's found 12 slew misses
and no timing miss, and mended them on 219 rerouted nets, and the top's figures in the table are
those after it.

With the round 0.1 ns gone, the top's ECO no longer adds its 403 hold buffers, which on release
1.3 it inserted against a flow reading of +0.072 ns that the sign-off read as +0.088. The stages
before routing keep their margins (30 ps in the partition, 80 ps at the top). The table is ``make
hold-buffers`` on the release run's layouts and instance tables, release 1.3's stream tables from
the run record "Power split of speed grade 8":

.. include:: new_base_p8_buffers.rst

The partition gained 18 hold buffers, because its estimates before routing now carry the sign-off's
resistance. The buffers' power is under 0.5% of either level in either window, so their count
matters for area and routing more than for power.

Layout
======

The top's floorplan scripts are release 1.3's, so the die, the core, the partitions' places and
every signal pin come out where they were. The sign-off's frozen check against release 1.3's
routed top (its partitions renamed) found 0 changes of ports, pins, pin order and outline. It
passed with the supply pin strips gone, so it does not compare supply pins. ``scripts/supply_pins.py``
does: every one of the 238 places (117 ``VDD``, 117 ``VSS``, 4 ``VDD_TDC``) agrees by edge,
position, layer and net in the DEF and in the abstract, and a square moved 4 um fails. Each place
now holds one 10 x 10 um square, its own port, since ``SUPPLY_PIN_SHAPES=one`` removes the grid's
2 um strips. The partition's abstract keeps release 1.3's size and its 604 pin rectangles
(``make p8lp-outline``).

Both levels keep their spare grids, and the top adds spare groups inside the bus repeaters'
regions, which the grid leaves out (``SPARE_REGIONS``). We first put a 2 x 3 grid of groups in each
region, at the grid's 175 um. That brought the farthest cell of a region to 124.9 um from a group,
but the top's global route then had one track over its derated capacity at placer seeds 1 and 5 of
five (a Metal2 edge at ``code_ram1``'s pin edge, x 1,656 um, and a horizontal
edge at the north-east corner of the east region), where one group a region had routed clean at
all five. The groups add little area to a region (0.6%), but their fixed rows change the whole
placement, and the spine's hot spots at the code RAMs are one track from their limit at some
seeds. We kept one group at the centre of each region (``SPARE_REGION_PITCH=500``), which the
floorplan allows with the global route clean at every seed. The nearest group from each cell
(``make p8lp-spare-reach``, centre to centre):

======================= ===================== ===================== =====================
cells                   release 1.3, largest  release 1.5, largest  release 1.5, beyond
                                                                    124 um
======================= ===================== ===================== =====================
partition               156.9 um              156.9 um              6.5%
top, repeater regions   367 um                283.1 um              74%
top, all                973.4 um              973.4 um              10.8% (12.5% before)
======================= ===================== ===================== =====================

The top's farthest cells are still in the channels and the corridor, whose soft blockages take only
buffers, so the floorplan leaves no room for a group there. Global routing had no track over its
derated capacity at partition seeds 1 to 3 and top seeds 1 to 5 (``make p8lp-seeds`` in the
release run).

Timing and checks
=================

====================================== ===================== =====================
figure                                 release 1.5           release 1.3
====================================== ===================== =====================
setup, slow, partition and top         +0.876, +1.358 ns     +1.012, +1.013 ns
hold, fast, partition and top          +0.064, +0.090 ns     +0.081, +0.088 ns
flat setup (slow) and hold (fast)      +0.875, +0.065 ns     +1.011, +0.083 ns
partition port budgets                 +1.526 ns top side,   +1.490, +1.945 ns
                                       +1.778 ns partition
TDC clock pin to capture flops         0.012 ns (slow),      0.002 ns
                                       0.006 ns (fast)
TDC capture setup (slow), hold (fast)  +4.394, +0.510 ns     +4.371, +0.514 ns
scan shift                             8 chains, 3,983 to    3,983 to 4,076 flops
                                       4,076 flops
mutants, partition and top             96.7%, 93.3%          96.7%, 93.3%
====================================== ===================== =====================

Release 1.3's flat figures are those with flat timing's reference taken from the hand-off SDC (run
record "Flat timing's reference for the ports"). The worst setup path of the partition is the
recovery of ``g_rmw[2].u_acc_rmw.read_value[15]`` from ``rst_n``, through 15 buffers of the reset
tree, as in release 1.3, where it ended at another bit. The top's four-state simulation, the
refinement's unit runs, the TDC ring, supply and drop, the channels, the floorplan checks and the
strict antenna deck passed at both levels with their planted faults. The partition's planted
utilization fault first passed the check: 200 extra buffers took the partition from 51.8% to
52.5%, inside the limits. The fault now adds 400.

Power and drop
==============

Both levels' configurations take power and drop over the photon stream (plan, section Power
window). The study configurations ``*_p8lp_whole`` give the whole run's figure.

=========================== ================ ================ ================ ================
figure                      1.5, stream      1.5, whole run   1.3, stream      1.3, whole run
=========================== ================ ================ ================ ================
partition                   80.72 mW         28.76 mW         80.26 mW         28.23 mW
block                       352.21 mW        137.49 mW        351.33 mW        136.25 mW
top's grid drop             0.148%           0.107%           0.160%           0.119%
partition drop              0.042%           0.032%           0.043%           0.041%
=========================== ================ ================ ================ ================

The new base draws 0.5 mW more a partition in the stream, with the same logic and 18 more hold
buffers, a new placement and a new clock tree. The top's own instances draw 352.21 - 4 x 80.72 =
29.33 mW in the stream, 0.9 mW less than release 1.3's 30.27 mW. Its hold buffers draw 0.014 mW of
that, so most of the difference is the new placement and clock tree, not the 387 fewer buffers. Release 1.3's stream figures come from the run
record "Power split of speed grade 8", whose memory cross-check also shows that the sign-off's
figure for the code RAMs is about half of what their access counts give, so every figure here may
be low by some mW in the code RAMs.

Release run
===========

The release run was a clean clone of main placed beside the locked limits, so that the lock check
applied, with an empty home folder, built and signed off from scratch:

1. ``make check-release-1-2 check-release-1-3 check-release-1-4`` at commit c7aad4e (5 minutes):
   releases 1.2, 1.3 and 1.4 rebuild byte for byte (9, 6 and 3 files), and each comparison fails
   on its planted byte.
2. Both new levels, and ``signoff run signoff/corr_channel_p8lp.toml --record`` (18 minutes):
   SIGNOFF PASS, 28 checks with the lock, the kit's extra DRC rules included.
3. ``make p8lp-seeds`` beside it found one track over at top seeds 1 and 5 with the 2 x 3 spare
   grid in the repeater regions (section Layout). The top went back to one group a region (commit
   9e0dcd9), the clone took that commit and rebuilt the top, whose partition and its recorded
   figures did not change, and the seeds routed clean: 0, 0, 0 in the partition and 0, 0, 0, 0, 0
   at the top.
4. ``signoff run signoff/coruh_corr_p8lp.toml --record`` (29 minutes): SIGNOFF PASS, 31 checks,
   frozen 4 of 4, goals 3 of 3, levels. Beside it ``make p8lp-equiv`` (EQUIVALENT, and the faulty
   copy NOT-EQUIVALENT), ``make p8lp-checks`` (every check passed and every planted fault failed
   as it should, the spin's full bench of five runs in 199 s, the strict antenna deck clean at both
   levels) and both whole-run studies. The figures were committed in the clone as commit 2e761ef,
   which is release 1.5.
5. At 2e761ef, ``signoff run`` with ``--release`` of both levels side by side (15 minutes): SIGNOFF
   PASS, the partition with 29 checks (lock, record 17 of 17) and the top with 32 (lock, frozen 4
   of 4, goals 3 of 3, levels, record 18 of 18). The release DRC left out the kit's extra rules, as
   at every release of this size; they passed in the recording runs.
6. ``make handoff-p8lp`` (2 minutes) built the hand-off in ``build/handoff_p8lp`` and passed every
   view check and its planted bad copies, the ``verdict`` fault included, and the supply pin
   comparison of the hand-off's abstract with release 1.3's.

::

    SIGNOFF PASS corr_channel_p8lp: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS coruh_corr_p8lp: 32 passed; not applicable: rebuilt, faults
    PASS lef_supplies coruh_corr: shapes on TopMetal2 as in the DEF: VDD 117, VSS 117, VDD_TDC 4
    scan_shift: u_config_regs.read_clears is element 411 of coruh_corr chain 2

The recording run's top was at commit 9e0dcd9 and its partition at c7aad4e; the partition's files
are the same at both. ``make signoff-p8`` and ``make signoff-eco2`` were not run again, since the
rebuild checks show their layouts unchanged. The whole release run took about 90 minutes, the top's second layout included.

Not run
=======

- Gate-level runs, coverage and mutants of the spin's own runs (``p8lp/tb.patch``), since they
  form a bench of their own, outside the sign-off's twelve runs (verification plan, section Checks
  of the new base).
- The hold spread was measured on release 1.3's layouts only, in functional mode. On the new base
  the top's flow reads fast hold 12 ps below the sign-off, more than the 10 ps margin but on the
  safe side.
- ``runs/release_1_5.sha256`` was written after the release run from its build
  (``scripts/release_hashes.py write``), and ``make check-release-1-5`` passed on the working
  build, with its planted byte failing; no clean clone has run it yet.
- Pattern generation, density and metal fill.
