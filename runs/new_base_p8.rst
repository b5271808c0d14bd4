==========================
New base of speed grade 8
==========================

Release 1.5 is the first step of the grade's power recovery. It has release 1.4's function with
ECO 2's change in ``config_regs`` as ordinary RTL, on release 1.3's die, outline and signal pins,
and it is placed and routed again at both levels (``corr_channel_p8lp`` and ``coruh_corr_p8lp``).
Three things change in the flow: the wire estimates before routing are fitted to the sign-off's
extraction, the ECO stage repairs hold on an extraction made as the sign-off makes it, and power
and drop are signed off over the photon stream instead of the whole workload run. The figures in
the tables come from the working build at commit c7aad4e (``make corr_channel_p8lp
coruh_corr_p8lp``, both sign-off runs and the project's checks), and the release run below
rebuilt the same layouts.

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
top, flow           +1.173           +0.301           +2.669           +0.086
top, sign-off       +1.175           +0.305           +2.676           +0.086
=================== ================ ================ ================ ================

Fast-corner hold now reads the same in the flow and in the sign-off at both levels, where the
platform's extraction read 11 ps (partition) and 16 ps (top) too well on release 1.3 (design
review, case P4). Slow setup stays pessimistic in the flow by 49 ps in the partition, which the
fit record traces to the flow's extractor giving 1.6 to 3.8% more capacitance. Neither ECO stage
found a miss, so neither changed its layout.

With the round 0.1 ns gone, the top's ECO no longer adds its 403 hold buffers, which on release
1.3 it inserted against a flow reading of +0.072 ns that the sign-off read as +0.088. The stages
before routing keep their margins (30 ps in the partition, 80 ps at the top):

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
setup, slow, partition and top         +0.876, +1.175 ns     +1.012, +1.013 ns
hold, fast, partition and top          +0.064, +0.086 ns     +0.081, +0.088 ns
flat setup (slow) and hold (fast)      +0.875, +0.079 ns     +1.011, +0.083 ns
partition port budgets                 +1.587 ns top side,   +1.490, +1.945 ns
                                       +1.765 ns partition
TDC clock pin to capture flops         0.008 ns (slow),      0.002 ns
                                       0.004 ns (fast)
TDC capture setup (slow), hold (fast)  +4.364, +0.511 ns     +4.371, +0.514 ns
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
block                       352.35 mW        137.63 mW        351.33 mW        136.25 mW
top's grid drop             0.153%           0.109%           0.160%           0.119%
partition drop              0.042%           0.032%           0.043%           0.041%
=========================== ================ ================ ================ ================

The spin gains 0.5 mW a partition in the stream. It has the same logic and 18 more hold buffers,
and the rest is its new placement and clock tree. Release 1.3's stream figures come from the run
record "Power split of speed grade 8", whose memory cross-check also shows that the sign-off's
figure for the code RAMs is about half of what their access counts give, so every figure here may
be low by some mW in the code RAMs.

Not run
=======

- Gate-level runs, coverage and mutants of the spin's own runs (``p8lp/tb.patch``), since they
  form a bench of their own, outside the sign-off's twelve runs (verification plan, section Checks
  of the new base).
- The hold spread was measured on release 1.3's layouts only, in functional mode.
- Pattern generation, density and metal fill.
