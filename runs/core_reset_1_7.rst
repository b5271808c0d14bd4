============================
Core reset of release 1.7
============================

Release 1.7 mends two faults that a core reset (``rst_n``) could cause in release 1.6, tightens the
shift-mode crossing entry of the reset inputs, and moves CI's flow, proof and early steps to the
delivered levels. The data path, die, outline and pins are release 1.6's. The release run laid out
both levels once from commit 01df209 and signed them off, and its layouts are byte-equal to the
working build's. On the way, the top was laid out three times in the working build: from the first
RTL, again with the ECO stage's doorway budgets, and again once the flag moved to its own register.
The partition's RTL did not change after its first layout. Figures name the run that gave them.

The faults and their mends
==========================

**A core reset hidden from the frame reader.** The documents told a frame reader to read
``CONTROL`` after each frame and to take ``READ_CLEARS`` at 0 as the sign of a core reset. Software
changes ``RUN`` by reading ``CONTROL`` and writing it back, so the write carries ``READ_CLEARS`` at
1. A write held by the port through ``rst_n`` is performed after the core leaves reset, and a
write computed from a read made before the reset is issued after it. Either restores
``READ_CLEARS``, and the frame's counts were lost without a sign. No rule on ``CONTROL`` writes
alone can tell such a write from the legitimate write of 0x2 or 0x3 after a reset, which ECO 2's
bench and the documents use, so the frame reader needs a sign that only ``rst_n`` clears and only
software sets. That is the register ``NO_CORE_RESET`` at 0x000C, bit 0, set by writing 1 (interface
specification, section Counter reads that clear).

We first made the sign bit 3 of ``STATUS``. The locked bench's ``registers`` case then failed,
since it writes 0xFFFFFFFF to ``STATUS`` and expects the unused bits to ignore the write::

    fail run/test=registers: word 79: read 0x0002 gave 0x00000008, expected 0x00000000 under mask 0xffffffff

A case set regenerated for the new bit would have put another test in place of a failing locked
one, so the sign moved to an address that no case writes, and the bench reads ECO 2's locked cases
as before.

**A RAM write moved by a core reset.** The code RAMs' address and mask flops, the code server's
access registers (write, address and data) and ``acc_rmw``'s port-A address and data flops were
cleared by the asynchronous core reset, like the enables beside them. With the reset net's skew,
a RAM or the head copy could see its address and data already cleared at a write edge while its
enable still held, and write row 0 or copy group 0. Only the enables and the request now have a
reset (``p8lp/core_reset.patch``).

**The shift-mode crossing entry.** It said that ``scan_en`` holds every synchronized reset
inactive in shift. ``scan_en`` acts only at the gate after each synchronizer's second stage, and
``rst_n`` and ``reg_rst_n`` clear both stages of ``u_rst_sync``, ``u_reg_rst_sync`` and
``u_reg_port.u_core_reset_sync``, which are scan flops. The entry now names these six flops under
``to`` and gives the true condition, both resets held high through a shift.

Runs of the mends
=================

==================================== =============================== ===============================
run                                  release 1.6                     release 1.7
==================================== =============================== ===============================
``reset_frames``, variant resets of  fail at frame 0                 pass, eight frames, 0.17 s
``make p8lp-bench``
``make p8lp-reset-writes``           5 of 10 cases fail              10 of 10 pass
crossings, ``to`` with one name      \-                              fail, as planted
changed
crossings as committed               \-                              pass, 6 of 6
==================================== =============================== ===============================

Release 1.6 fails ``reset_frames`` only because it has no register at 0x000C (``frame 0, start
with no rst_n: NO_CORE_RESET 0x0, at 0 without a core reset``). The
run's checks of the reset frames were seen to fail on a copy of release 1.7 in which a ``CONTROL``
write also sets the register (``frame 1, stop with rst_n after the write's reg_req was sampled:
NO_CORE_RESET 0x1, at 1 after a core reset``). The unit
benches hold the flops that keep their reset with ``force`` across the write edge and assert
``rst_n`` 1 ns before it, so that every other flop is cleared first (verification plan, section
Core reset at a RAM write). Release 1.6's failing cases::

    FAIL reset_writes: ram0_edge_write_side_late: code_ram0 row 0 changed from 5eed01025eed0001 to 000000005eed0001
    FAIL reset_writes: ram1_edge_write_side_late: code_ram1 row 0 changed from 5eed03045eed0203 to 5eed030400000000
    FAIL reset_writes: copy_edge_write_side_late: head copy group 0 changed from 5eed0001 to 00000000
    FAIL reset_writes: rmw_bank1_row37_edge: bank 0 row 0 changed from 0007000b to 00000000
    FAIL reset_writes: rmw_bank0_row90_edge: bank 0 row 0 changed from 0007000b to 00000000

The crossing entry was checked with a name of it planted wrong (``u_no_such.stage9``)::

    FAIL  crossings    5 of 6 items passed, 25 s
            fail other/rst_n: u_no_such.stage9: matches no crossing that an earlier entry has not taken

The sign-off notes that shift mode "only shifts scan chains, and was not searched". The entry's
names must match crossings that the check finds, as the planted name shows, but no other path from
the reset inputs into a shifting flop is searched for in shift. ``make p8lp-shift-resets``
(``scripts/shift_resets.tcl``) stands in for that search on the routed top: it walks from
``rst_n`` and ``reg_rst_n`` through buffers and inverters, stops at an OR gate held by ``scan_en``,
and finds the six flops alone. With ``u_config_regs.run``'s reset pin planted on ``rst_n`` it
fails::

    FAIL shift_resets: flops not in the crossing entry: {u_config_regs.run}; entry's flops not reached: {}; other loads: {}

Doorway budgets at the top
==========================

The first top layout of release 1.7 passed the sign-off (slow setup +1.139 ns) but failed the
port-budget check of ``make p8lp-checks``::

    top       side: -0.082 ns at u_channel0/peak_valid (out of the partition)
    FAIL top_side func slow: worst margin -0.082 ns at u_channel0/peak_valid (out of the partition)

The path leaves channel 0's partition at 3.450 ns, crosses the die through four repair buffers to
the top's NOR4 and NAND4 of ``peak_refine``'s gate enable, and ends at the gate's enable pin at
5.764 ns. The gate's clock arrives 1.43 ns after the clock edge, about 1.1 ns ahead of the mean of
the top's registers, so the top's half of the period ran out although the whole path had 2.78 ns
of slack. Release 1.6's layout had +0.199 ns there. The flow never saw the budget, since it times
the whole path. With ``DOORWAY_BUDGET_NS`` (``p8lp/coruh_corr_1_7.env``), the top's ECO stage now
gives each partition output a maximum delay that holds the top's side to 3.75 ns from the mean
register clock, counted as the check counts it, and repairs what misses it:

====================================== ================ ================
figure                                 first layout     with budgets
====================================== ================ ================
ECO stage, slow setup before repair    +0.2 and more    -0.176 (budgets)
ECO stage, slow setup after            no repair        +0.253
nets routed again by the ECO stage     0                187
port budget, top side, worst           -0.082           +0.373
sign-off slow setup, top               +1.139           +1.139
====================================== ================ ================

The stage's mean register clock is 2.688 ns against the check's 2.559 ns, so the stage is the
stricter of the two. Release 1.3's top, rebuilt with the changed stage and no budget set, was
byte-equal to its release run's. The final top, laid out again for the register at 0x000C, had
-0.120 ns under the budgets before its ECO stage, 254 nets routed again, and +0.386 ns on the top
side in the port-budget check.

Sign-off of release 1.7
=======================

The release run's recording sign-off (commit 01df209) against release 1.6's:

================================ ============== ============== ============== ==============
figure                           partition 1.6  partition 1.7  top 1.6        top 1.7
================================ ============== ============== ============== ==============
synthesized cells                22,221         22,201         18,106         18,124
cell area (um2)                  644,342        642,755        569,090        588,029
slow setup (ns)                  +1.176         +0.669         +1.030         +0.681
fast hold (ns)                   +0.066         +0.070         +0.088         +0.080
stream power (mW)                55.83          55.15          243.60         241.14
drop, VDD / VSS (%)              0.031 / 0.032  0.031 / 0.033  0.109 / 0.118  0.109 / 0.113
mutants, all / control           28 / 15        28 / 15        29 / 16        29 / 15
================================ ============== ============== ============== ==============

The partition's slow setup fell by 0.5 ns. Its worst path now runs from the ``rst_n`` port, at its
3.75 ns budget, to the enable of ``peak_pick``'s clock gate, which takes the reset as data, and
its last NAND3 drives 60 fF with a 0.83 ns slew. The top's worst path is in ``code_server``, from
``pass_copy_low`` to ``code_chips[109]``. The top has 30,040 placed cells against 28,031 in its
first layout of release 1.7 from nearly the same netlist, and 19,500 um2 more cell area, which
the repairs of placement and the clock tree added. The cause was not looked into. The power goals
(72.23 and 316.19 mW) hold at both levels. The code-load and whole-run studies and the memories'
reading at their access counts were not run for release 1.7.

Project checks, in the working build at commit 0617268 on layouts equal to the release run's:
flat timing setup +0.680 ns (slow) and hold +0.078 ns (fast), port budgets +0.386 ns top side and
+0.911 ns partition side, scan through 8 chains of 3,990 to 4,083 flops, utilization 51.7%, the
four-state check, the floorplan and layout checks, the TDC's clock and capture, the strict
antenna deck at both levels and the clock report, each with its planted faults failing. The spin's bench passed its
twelve runs and ``reset_frames`` (``make p8lp-bench``, full), and ``make p8lp-reset-writes``
passed its ten cases. ``make p8lp-bench-gates`` and ``make p8lp-gate-faults`` were not run for
release 1.7.

Global routing at other placer seeds (``make p8lp-seeds``, eight threads): the partition has 0, 1
and 0 tracks over its derated capacity at seeds 1 to 3, the one at seed 2 a Metal4 edge among
``peak_pick``'s nets with free tracks. The top routes clean at seeds 3 to 5, and at seeds 1 and 2
its flow stops in the clock stage's reset planning::

    Error: cts.tcl, 155 reset: _13114_ takes _00580_ through an odd number of inverters

There an inverter of the reset drives only OR gates of clock-gate enables, one of them through a
repair buffer, and the planning does not take it as a load of the tree. Both misses stand in
``signoff/pending``, and no fix was tried.

Release run
===========

A clean clone of commit a13eb22 beside the locked limits, with an empty build folder and
``THREADS=8``, rebuilt both levels of that commit byte-equal to its working build and passed
``make check-release-1-2`` to ``-1-5`` in 7.6 minutes, each release rebuilt byte for byte and each
check failing on its planted byte. Its recording runs were stopped when the flag moved to its own
register.

A second clean clone, of commit 01df209, then ran:

============================================ ========================================================
step                                         result
============================================ ========================================================
both levels to GDS, extraction, views        DEF, netlist and GDS of both levels equal the working
                                             build's
partition ``--record``                       SIGNOFF PASS, 29 checks, lock applied
top ``--record``                             SIGNOFF PASS, 31 checks (frozen 4 of 4, levels 1 of 1,
                                             goals 4 of 4); 61 minutes from the clone
============================================ ========================================================

The recorded figures were committed as bd65f60, release 1.7. At that commit ``--release`` gave
SIGNOFF PASS at both levels, run side by side in 30 minutes: the partition with 30 checks, record
17 of 17 and goals 1 of 1, and the top with 32 checks, record 18 of 18, frozen 4 of 4, levels 1 of
1 and goals 4 of 4, lock applied at both. ``make handoff-p8lp`` then stopped at its supply pin
comparison, which reads release 1.3's top abstract, since nothing in the clone had built it (its
prerequisite is now listed). After ``make build/coruh_corr_p8/views.done`` it built and checked
``build/handoff_p8lp`` (34 files with their manifest), every planted fault of the hand-off failing
and the abstract's 238 supply pin places agreeing with release 1.3's. A clean clone of a887ecb ran
CI (``.ci/run``, empty home folder) beside the two ``--release`` runs: 13 steps passed in 18
minutes 56 seconds. A clean clone of 9607f74 alone passed them in 16 minutes 41 seconds.

What was not run
================

- No gate-level run places the core reset with the reset net's extracted delays. The unit benches
  stand for the skew with ``force`` at RTL. In release 1.7, a reset at the head copy's edge leaves
  the new word in the copy and the old one in the RAM until the port performs the transfer again,
  which the benches do not reach.
- ``reset_frames`` runs from one start, so one phase of ``reg_clk`` against ``clk``, and it is in
  neither the gate-level runs nor the mutants of the spin's bench.
- ``make p8lp-gate-equiv`` was not run on release 1.7. Its changes differ from release 1.5 at
  ``STATUS`` and at the reset of the RAM pin flops by design.
