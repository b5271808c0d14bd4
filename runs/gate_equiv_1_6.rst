==============================================
Equivalence of release 1.6 with release 1.5
==============================================

Release 1.6's gates and the skip of empty middle sweeps must leave every port as release 1.5 has
it. This run proves what the equivalence checker can decide of that, level by level and then unit
by unit, as the verification plan describes (section Equivalence of release 1.6). It is the first
run of ``make p8lp-gate-equiv``, at commit 215afb6, on release 1.6's RTL as merged from commit
016c018 (both patches) and release 1.5's RTL from ``make p8lp-src LP_RELEASE=1.5``.

The run
=======

``make p8lp-gate-equiv THREADS=4`` took 50 min 38 s (195 min of processor time) and ended with
``p8lp-gate-equiv: 5 of 17 not passed``. The netlists were the synthesis of each level, the
partition's with 22,225 cells (6,638 registers) and the top's with 18,113 cells (5,464 registers),
and the units' own syntheses of 4 to 6,641 cells. The summary, with the notes of each job left out::

    PASS partition_self: EQUIVALENT in 6 s, expected equivalent;
    FAIL partition_code_bus: UNDECIDED in 371 s, expected equivalent; no proof and no difference
         was found: no relation between the registers was found
    FAIL partition_gates: UNDECIDED in 859 s, expected equivalent; no answer within the budget:
         the search for a relation used up its share at 859 s; no relation between the registers
         was found
    PASS partition_release: NOT-EQUIVALENT in 24 s, expected differ:...; the designs differ at
         u_acc_ram0.u_macro.B_REN in frame 12
    PASS channel_ctrl: EQUIVALENT in 0 s, expected equivalent;
    PASS channel_ctrl_skip: NOT-EQUIVALENT in 0 s, expected differ:(read|write)_request; the
         designs differ at read_request in frame 9
    PASS channel_ctrl_rest: EQUIVALENT in 0 s, expected equivalent;
    FAIL peak_path: UNDECIDED in 557 s, expected equivalent; ... no relation between the
         registers was found
    PASS top_self: EQUIVALENT in 23 s, expected equivalent;
    FAIL top_release: UNDECIDED in 664 s, expected equivalent; ... no relation between the
         registers was found
    FAIL code_path: UNDECIDED in 450 s, expected equivalent; ... no relation between the
         registers was found
    PASS config_regs: EQUIVALENT in 44 s, expected equivalent;
    PASS echo_out: EQUIVALENT in 3 s, expected equivalent;
    PASS peak_refine: EQUIVALENT in 2 s, expected equivalent;
    PASS bus_repeater: EQUIVALENT in 1 s, expected equivalent;
    PASS reset_sync: EQUIVALENT in 0 s, expected equivalent;
    PASS echo_out_fault: NOT-EQUIVALENT in 2 s, expected differ:...; the designs differ at
         free_count[0] in frame 10

Every unit's netlist was first proved equal to the RTL that it came from, in 0 to 10 s. The two
expected differences showed their cause in the waves. In ``partition_release`` the read request
at the differing pin carried the skip flag, after a sweep start with neither ``sweep_first`` nor
``sweep_last`` and no photon in the batch, and in ``channel_ctrl_skip`` ``batch_empty`` was 1 in
a middle sweep. The planted fault, ``echo_out``'s enable without ``rec_push``, lost the record
pushed into an empty queue, which is review row P8's case.

How the comparison got there
============================

The first comparison of the partition's netlist with release 1.5's RTL stopped at the accumulator
RAMs' clock pins, which release 1.6 drives from the root gate. The checker compares a black box's
pins in every cycle, so the address registers that the closed gate holds also differed from
release 1.5's, which follow the readback address. The memory masks of the plan's section cured
both, and the first difference moved to the skip. The other changes to the jobs came the same way.
The partition's trials ran on its netlist from before commit d9aef26, whose gates did not yet open
in reset, and the others on the merged RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - comparison
     - before
     - after
   * - partition against release 1.5
     - differs at ``A_CLK`` of ``u_acc_ram0`` in frame 2 (plain pins)
     - differs at ``B_REN`` in frame 12, a skipped sweep (memory masks)
   * - ``peak_pick`` alone against release 1.5, inputs free
     - differs at ``rank1_center[0]`` in frame 18, with blocks that do not start at block 0,
       which ``channel_ctrl`` never sends
     - ``peak_path``, with ``channel_ctrl`` sending the blocks: undecided
   * - ``echo_out``
     - undecided in 313 s with the x free, and in 554 s with ``unset_registers:
       chosen_after_reset`` as the diagnosis proposed
     - equivalent in 3 s with the x taken as any value
   * - ``code_server`` alone
     - undecided in 518 s, its RAM pin outputs compared in every cycle
     - ``code_path`` with the code RAMs' pins masked: undecided in 450 s
   * - top against release 1.6's RTL
     - undecided in 77 s without reset
     - equivalent in 23 s from both resets
   * - partition with its root gate held open in the netlist, against release 1.5's RTL with
       release 1.6's ``channel_ctrl``
     - \-
     - undecided in 865 s, with ``peak_pick``'s ``previous`` records among the registers that
       differ when paired by name

The last row was a trial outside the target. It shows that ``peak_pick``'s gate alone is enough
to leave the partition undecided.

What failed or went unchecked
=============================

Five proofs are undecided: the partition's gates, the partition's code bus lemma, ``peak_path``,
``code_path`` and the top against release 1.5. The verification plan lists the runs that cover
each. More time did not help where it was tried: ``code_path`` with a budget of 1,800 s instead
of 600 s ended the same way after 1,167 s (``the search for a relation used up its share at
1165 s``).

The skip was compared at the RAM pins only, so that the accumulators keep the same words is not
proved. ``partition_release`` stops at its first difference and does not show that the skip is the
partition's only one. The routed netlists were not compared with release 1.5, only the
synthesized ones. The sign-off's equivalence check, which compares a routed netlist with its own
RTL, and the bench were not run here.
