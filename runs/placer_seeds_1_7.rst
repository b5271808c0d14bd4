===============================
Placer seeds of release 1.7
===============================

Release 1.7's first layout failed the project's global route at other placer seeds (``make
p8lp-seeds``), which release 1.6 had passed: the partition went one track over its derated capacity
at seed 2, and the top's flow stopped at seed 2 in the clock stage. This record gives the cause of
each, the mends, and the layout of both levels that carries them, laid out once and signed off
again. Release 1.7's RTL is unchanged. Figures name the run that gave them; "four threads" and
"eight threads" are the layout tool's thread counts, and a run repeats exactly at its count.

The top's reset planning
========================

At commit f50c999 (eight threads) the top at placer seed 2 stopped in the clock stage's report of
the core reset tree::

    cts: slow setup WNS 1.157 TNS 0.000, hold WNS 0.278 TNS 0.000 ns
    cts: fast setup WNS 2.562 TNS 0.000, hold WNS 0.080 TNS 0.000 ns
    Error: cts.tcl, 155 reset: _13114_ takes _00580_ through an odd number of inverters

The reset branch net ``reset_branch_1_70`` drives the inverter ``_13113_``, whose output
``_00580_`` feeds OR gates of clock-gate enables, which take the reset as data. The planning takes
such an inverter as a load of the tree when its loads are logic alone. At seed 2 the timing repair
had put an inverter pair (``rebuffer13446``, an ``sg13g2_inv_4``, then ``rebuffer13447``) after it,
and ``reset_logic_inverter`` (``flow/coruh_corr/reset.tcl``) refused any inverter whose output
reaches another inverter. The walk then took ``_13113_`` as a stage of the tree, carried the
inversion on and stopped at the OR3 ``_13114_``. Whether the repair buffers that inverter with a
pair depends on placement, so the planning could stop on a legal netlist at any seed.

``reset_logic_inverter`` now follows inverters as it follows buffers; a reset pin, a port, a cell
outside the kit or a partition's reset copy behind them still makes the inverter a stage of the
tree. The flow's own top is unchanged: its placement and clock-stage databases at commit 8ad7006
were byte-equal to release 1.7's release run.

The planted case (``make p8lp-reset-planning``, ``tests/reset_planning/inverter_pair.tcl``) reads
the top's clock-stage database, puts an ``sg13g2_inv_4`` and an ``sg13g2_inv_1`` after each logic
inverter of the core reset, in front of one of its logic loads, and writes the result as a
database of its own. Release 1.7's top has one such inverter::

    reset_planning: pair planted_pair_a_0, planted_pair_b_0 after _13113_ (_00580_) in front of _13117_/A
    PASS reset_planning: 1 logic inverters with a pair after each; the walk finds the same 2094 loads and 310 buffers

On release 1.7.1's top, in the release run, the walk finds 2,095 loads and 313 buffers there. The
planning of commit 446e7c8, the last before the mend, stops on the planted database::

    Error: inverter_pair.tcl, 87 reset: _13115_ takes _00580_ through an odd number of inverters

The partition's seed 2
======================

At commit f50c999 (eight threads) the partition ended global routing at seed 2 with one Metal4
gcell edge one track over its derated capacity, at (784.8, 648.0) to (792.0, 655.2) um, among
``peak_pick``'s nets (``block_apart``, ``block_best``, ``u_detect.held_values``). Release 1.7
differs from release 1.6 in the partition only at ``acc_rmw``'s port-A flops, which lost their
reset.

The runs below start from the flow's power grid at commit f50c999, four threads. Each runs the
project's placement, clock-tree and global-route stages with the level's settings and a placer
seed, as ``make p8lp-seeds`` does, from a shell loop that is not part of the project; release 1.6's
seeds 1 to 3 are ``make p8lp-seeds-partition LP_RELEASE=1.6`` in a clone of f50c999. "Tightest" is
the router's tightest 4 x 4 gcell area, as a share of what detailed routing can fill.

============ ======================================== ===================================
seeds        tracks over                              tightest area
============ ======================================== ===================================
1.6, 1 to 3  0, 0, 0                                  86%, 88%, 92%
1.6, 4 to 9  0, 1, 0, 0, 0, 0                         95%, 92%, 95%, 91%, 98%, 96%
1.7, 1 to 9  0, 1, 0, 0, 0, 1, 1, 0, 0                92%, 92%, 88%, 87%, 88%, 93%, 93%, 85%, 91%
============ ======================================== ===================================

The margin was thin at every seed of both releases: release 1.6 also goes one track over, at seed
5, on a Metal4 edge among ``peak_pick``'s nets at (1,425.6, 597.6) um, so its three seeds of the
check passed by chance. The overflowing edges of release
1.7 lie at ``peak_pick``'s spot in the middle of the partition (seed 2) or east of the doorway
(seed 6, at (1,389.6, 626.4) um), and at the doorway's west end beside ``acc_ram2`` (seed 7, at
(712.8, 144.0) um). Where the placer puts ``peak_pick`` changes with the seed and with the netlist:
its registers' median lies at x = 1,596 and 1,599 um at release 1.7's seeds 1 and 3, at 945 um at
seed 2, and at 904 to 982 um at release 1.6's seeds 1 to 3. Wherever it lies, its comparators are
packed into one spot. In release 1.7's seed-2 placement, 54 of the 61 cells between (770, 640) and
(810, 670) um belong to ``peak_pick``'s registers or to the logic in front of them.

The speed grade gave every cell one site of padding for the same spot, and found that neither
routability-driven placement nor a lower placement density spread it (run record "Speed grade 8").
The mend gives that unit alone more room: the place stage pads the registers named
``PLACE_CONE``.* and their fan-in logic, back to other registers, RAMs and ports, by
``PLACE_CONE_PADDING`` sites a side, and release 1.7's partition settings
(``p8lp/corr_channel_1_7.env``) ask for two sites round ``u_peak_pick``, 6,099 cells of 51,444
um2. Every other cell keeps its one site. Releases 1.5 and 1.6 read no new setting.

============= ======================================= ==========================================
seeds         tracks over, two sites round peak_pick  tightest area
============= ======================================= ==========================================
1.7, 1 to 9   0, 0, 0, 0, 1, 0, 0, 0, 0               82%, 89%, 78%, 83%, 80%, 83%, 81%, 83%, 79%
1.7, 10 to 18 0, 0, 0, 0, 0, 0, 0, 0, 0               82%, 82%, 83%, 83%, 79%, 82%, 76%, 89%, 83%
============= ======================================= ==========================================

The tightest area fell from 85% to 93% to 76% to 89%, and slow setup at global route rose from
+0.619, +1.034 and +0.501 ns to +1.136, +1.101 and +1.125 ns at seeds 1 to 3. The one edge left,
at seed 5, is (705.6, 151.2) to (712.8, 158.4) um: the corner between ``acc_ram2``'s north-east
corner (704.8, 140.8) and the doorway's first pins (``code_valid`` at x = 721.0 um), among the code
bus's nets and the RAM's own, away from ``peak_pick``. It lies outside the three seeds of the check
and was not mended.

The layout
==========

Both levels were laid out once with both mends at commit 04c6f7e (eight threads). The partition's
placement, and so its views, changed; the top's flow read the new views.

======================================== ======================= =======================
figure, flow stages                      partition               top
======================================== ======================= =======================
placement utilization                    49.2%                   33.0%
global route, tracks over                0                       0
global route, slow setup / fast hold     +1.136 / +0.086         +0.993 / +0.089
detailed route violations                0                       0
finish, slow setup / fast hold           +1.146 / +0.089         +1.035 / +0.087
cell area at finish (um2)                \-                      575,591
======================================== ======================= =======================

``make p8lp-seeds`` on that build (eight threads):

========== ============ =================== ===========================================
level      seeds        tracks over         slow setup at global route
========== ============ =================== ===========================================
partition  1 to 3       0, 0, 0             +1.136, +1.101, +1.125 ns
top        1 to 5       0, 0, 0, 0, 0       +0.993, +0.496, +1.137, +1.185, +1.086 ns
========== ============ =================== ===========================================

At every top seed the clock stage planned the core reset tree (2,095 pins through 308 to 313
buffers, all of them the planned tree).

Sign-off of release 1.7.1
=========================

The release run's recording sign-off (commit 04c6f7e) against release 1.7's:

================================ ============== ============== ============== ==============
figure                           partition 1.7  partition      top 1.7        top 1.7.1
                                                1.7.1
================================ ============== ============== ============== ==============
synthesized cells                22,201         22,201         18,124         18,119
placed cells                     29,138         29,341         30,040         28,527
cell area (um2)                  642,755        649,125        588,029        575,591
wire length (mm)                 1,840          1,863          3,177          3,126
slow setup (ns)                  +0.669         +1.138         +0.681         +1.021
fast setup (ns)                  +2.413         +2.541         +2.508         +2.534
slow hold (ns)                   +0.241         +0.274         +0.227         +0.275
fast hold (ns)                   +0.070         +0.086         +0.080         +0.088
stream power (mW)                55.15          57.59          241.14         250.70
clock tree power (mW)            8.34           10.68          4.82           4.95
drop, VDD / VSS (%)              0.031 / 0.033  0.035 / 0.034  0.109 / 0.113  0.106 / 0.111
mutants, all / control           28 / 15        28 / 15        29 / 15        29 / 15
================================ ============== ============== ============== ==============

The partition's slow setup rose by 0.47 ns. Release 1.7's worst path ran from the ``rst_n`` port to
the enable of ``peak_pick``'s clock gate; release 1.7.1's runs inside ``peak_pick``, from
``u_detect.pair_center[48]`` to ``block_apart[22]``. Its stream power rose by 2.44 mW, of which 2.34
mW is the clock tree's: at the flow's seed the tree came out at 1,360 buffers and 311 mm of wire,
against 1,215 and 286 mm in release 1.7, with 0.10 ns less latency and a 56 ps slew against 65 ps.
The tree's size varies with the seed: over seeds 1 to 9 (four threads) it averaged 1,198 buffers
with the padding and 1,243 without, so the larger tree seems to come with the seed's placement
rather than with the padding; the power of the other seeds was not read. The top's stream power rose
by 9.56 mW, four partitions' worth, and its own cell area fell by 12,438 um2 with 1,513 fewer placed
cells, giving back most of the growth of release 1.7's top, whose cause was not looked into. The
power goals (72.23 and 316.19 mW) hold at both levels.

Release run
===========

A clean clone of commit 04c6f7e beside the locked limits, with an empty build folder and eight
threads, ran ``make -k signoff-p8lp SIGNOFF_FLAGS=--record``:

============================================ ========================================================
step                                         result
============================================ ========================================================
both levels to GDS, extraction, views        DEF, netlist, GDS and timing views of both levels equal
                                             the working build's
partition ``--record``                       SIGNOFF PASS, 29 checks, lock applied, 24 minutes
top ``--record``                             SIGNOFF PASS, 31 checks (frozen 4 of 4, levels 1 of 1,
                                             goals 4 of 4)
``make p8lp-seeds``                          partition 0, 0, 0 and top 0, 0, 0, 0, 0 tracks over
============================================ ========================================================

The recorded figures were committed as a99a3c0, release 1.7.1. At that commit ``--release`` gave
SIGNOFF PASS at both levels, run side by side: the partition with 30 checks, record 17 of 17 and
goals 1 of 1, and the top with 32 checks, record 18 of 18, frozen 4 of 4, levels 1 of 1 and goals 4
of 4, lock applied at both. ``make handoff-p8lp`` then built and checked ``build/handoff_p8lp`` in
the clone (34 files with their manifest, from a99a3c0), every planted fault of the hand-off failing
and the abstract's 238 supply pin places agreeing with release 1.3's.

The rest of ``make -k signoff-p8lp`` ran in the same clone. The spin's bench passed in full (twelve
runs, and ``reset_frames``). Its partition gate-level run (``make p8lp-bench-gates``) then took 45
minutes with CI running beside it, and the target was stopped as the top's began; its remaining
steps were run side by side in the clone: the top's gate-level run by the target's own command,
``make -k`` with the other checks of ``make p8lp-checks`` and ``make p8lp-equiv``, and ``make
p8lp-gate-faults``.

============================================ ========================================================
check                                        result
============================================ ========================================================
flat timing                                  setup +1.019 ns (func, slow), hold +0.086 ns (fast)
port budgets                                 top side +0.455 ns at ``u_channel0/peak_valid``,
                                             partition side +1.088 ns at ``u_channel1/rst_n``
scan shift                                   8 chains of 3,990 to 4,083 flops at the top, 4 of 1,659
                                             and 1,660 in the partition
floorplan                                    utilization 52.2% (51.5% to 52.5%)
TDC, four-state, refinement timing, clock    pass, each with its planted faults failing
report, supply pins, outline, spare reach,
strict antenna at both levels
``make p8lp-reset-writes``                   10 of 10
``make p8lp-shift-resets``                   the six synchronizer flops alone; planted flop fails
``make p8lp-reset-planning``                 pass (2,095 loads, 313 buffers); commit 446e7c8's
                                             planning stops
``make p8lp-bench`` (full, resets)           pass, 16 and 5 items
``make p8lp-bench-gates``, partition         fail: ``gatesim`` 23 of 24 (``wide_counters``, short,
                                             final netlist: no verdict after 20 minutes from three
                                             starts, with CI beside it), mutants 20 of 30 and 13 of
                                             20; coverage 96.4% of lines, 95.1% of branches
partition ``gatesim`` again, alone           pass, 24 of 24 in 25 minutes (eight jobs)
``make p8lp-bench-gates``, top               fail: ``gatesim`` 24 of 24, coverage 96.4% and 94.0%,
                                             mutants 24 of 30 (bar 85%) and 15 of 20
``make p8lp-gate-faults``                    all 15 planted enables caught, 74 minutes
``make p8lp-equiv``                          fail, as it must on release 1.7's RTL: NOT-EQUIVALENT
                                             at a code RAM's ``A_ADDR[7]`` in frame 1
============================================ ========================================================

``make signoff-p8lp`` therefore fails as a whole on ``make p8lp-bench-gates``, whose mutant bars the
spin's runs do not reach at either level, and on ``make p8lp-equiv``, which compares with release
1.4's RTL. ``make p8lp-equiv`` ended the same way on release 1.7 (working build of commit f50c999),
and the partition's gate-level mutants caught the same 20 of 30 and 13 of 20 on release 1.6 (run
record "Power recovery of speed grade 8"). The top's gate-level run had not finished on an earlier
release. ``make p8lp-gate-faults`` also caught all 15 in a clone of f50c999 (release 1.7's sources,
equal to release 1.7.1's).
