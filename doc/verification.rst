==============================
Coruh-CORR verification plan
==============================

The design is verified at its pins by one self-checking testbench, ``tb_coruh_corr``, which holds
``coruh_corr`` as ``dut`` with its default parameters and the TDC simulation model in place of the
macro. It runs in Verilator (``--binary --timing``) from the project root, one run for each
``+test=NAME``. Every run resets the design, drives it, checks what comes out, and ends with
``BENCH PASS`` or ``BENCH FAIL``. Each mismatch is reported with ``$error``, and every run has a
watchdog. Verilator stops a run at its first ``$error``, so a failing run shows its first mismatch.
The bench reaches nothing inside the design, uses no DPI and writes no files.

How the bench drives the design
===============================

The core clock has the period given by ``+period_ns`` (7.5 ns by default) and ``reg_clk`` runs at
20 ns with a phase that ``+seed`` moves. Bench cycle 0 is the clock cycle that starts at the second
rising edge after ``rst_n`` rises, which is sweep cycle 0 of the first sweep, so the bench knows the
sweep phase of every cycle from the reset alone.

Everything asked for in a cycle goes onto the pins 0.5 ns after the edge that starts it and is
sampled at the next edge. A hit with fraction ``f`` raises ``spad_hit`` at ``(f + 0.5) / 32`` of the
period after the edge, so the TDC model reports exactly ``f``. With the last code start in cycle
``s``, a hit in cycle ``m`` becomes the photon ``c = (m - s - 1) mod L``. The pulse is 0.1 ns long,
the shortest that the interface specification accepts, so two hits one fraction apart (0.23 ns) are
two rising edges, in one cycle or across a clock edge. The TDC model stamps the first hit of a
channel in each cycle, as the specification assumes of the macro, and stops the run with an error
when a hit line is high or low for less than 0.1 ns.

The register master follows the four-phase handshake of the interface specification. It changes
its outputs 1 ns after a ``reg_clk`` edge and holds address, data and direction until it has seen
``reg_ack`` fall.

Program runs
------------

Six runs take their stimulus from ``tests/cases/NAME.prog`` and their expected echo records from
``tests/cases/NAME.rec``, both written by the reference model. The peaks run also runs the
``saturation`` case after it, and the windows run the ``hit_pairs`` case, each from a fresh reset.
The program is a list of 64-bit words, one operation each: waits to a relative or absolute cycle,
register reads, writes, masked reads and polls, code loads, hits, strobes and ``echo_ready`` levels,
and waits for a number of records. At its end the bench waits for the records to drain, then for 400
quiet cycles, and checks that every expected record came and no other.

Native runs
-----------

Four runs need no case file. They compute what they expect in the bench, with a small reference
of the correlation, peak picking, fit and record format (``corr_ref_pkg``) where they need one.

Checks in every run
-------------------

Every record taken (``echo_valid`` and ``echo_ready`` high at a rising edge) is checked for its
place in a window: eight records in channel and rank order, the last flag on the eighth only, one
window number for all eight, and window numbers rising from window to window. An empty record must
carry no values. Where an expected list exists, each record must equal its entry.

Concurrent assertions hold ``echo_valid`` and ``echo_data`` while ``echo_valid`` is high and
``echo_ready`` low, hold ``reg_rdata`` while ``reg_ack`` stays high, and keep the handshake in order
(no ``reg_ack`` without ``reg_req``, and none dropped while ``reg_req`` is still high). Monitors
check that ``echo_valid`` is low while ``rst_n`` is low and that ``reg_ack`` is low while either
reset is asserted.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - run
     - what it checks
     - review case
     - figure
   * - workload
     - L = 32,767, two targets and background on every channel at P photons a sweep, several
       windows, exact records. Then every channel is offered 12 photons a sweep. The photons loaded
       between two ``PHOTONS_LOADED`` reads 32 sweeps apart give the sustained rate, which must be
       at least 5.2 photons per microsecond and a whole number of photons a sweep, and every photon
       offered must be loaded or counted as dropped
     - R1, R4, R6
     - ``photon_rate_mcps``
   * - short_code
     - L = 260, so almost every segment wraps, at the full rate of P photons a sweep, exact records
     - R6, C1
     -
   * - windows
     - two closes in one sweep (the second window empty, its photons stale and counted in
       ``STALE_DROPS`` of every channel), a third close ignored and counted, single-sweep windows,
       photons just after a close, and photons held for a later window that overfill every queue
       and are counted exactly in ``QUEUE_DROPS``. Then the hit_pairs case on every channel:
       hits in consecutive cycles (every fraction followed by 0, and 31 followed by every
       fraction), two hits in one cycle one fraction apart at every fraction and 0 with 31, every
       fraction with 31 in one cycle and 0 in the next, and three hits in one cycle, with exact
       records and ``PHOTONS_LOADED`` (223 a channel, the first hit of each cycle)
     - R3, R5, C2, S1
     -
   * - peaks
     - peaks at lags 0 and 1023, maxima 4 and 7 lags apart, a saturated run, a negative threshold,
       a threshold above every value, ``PEAK_MIN_LAG`` with a near target, a negative range offset.
       Then the saturation case: three windows of saturated runs on every channel, reported runs
       starting on each of the eight lanes, crossing block ends, starting at lag 0, ending at lag
       1023 and filling a whole block, a run whose middle is exactly ``PEAK_MIN_LAG`` after one
       that the floor keeps out, ``PEAK_MIN_LAG`` and a threshold changed while a window runs,
       read-back of both banks of every channel, and three windows of local maxima for the rank
       rules (rank 1 from the block before or after the block of rank 0, two maxima in one block,
       equal maxima)
     - R1, R2, R13, R14, C3, S2, S4
     -
   * - backpressure
     - ``echo_ready`` held low until windows are dropped whole, ``WINDOWS_DROPPED``
     - R12
     -
   * - registers
     - reset values, field widths and sign extension, code write and read-back, accesses while
       running and ``ACCESS_ERROR``, code restarts, near drops, correlogram readback, ``WINDOW``
     -
     -
   * - latency
     - closes sampled at sweep cycles 0, 1, 2, 64, 126 and 127, with no photons and
       ``echo_ready`` high. The latency is counted from the cycle in which the strobe is on the
       pin to the rising edge that takes the window's last record, and must be at most 384
       cycles. Only this run prints the figure
     - S3
     - ``window_latency_cycles``
   * - resets
     - starts from a random state with no reset. Each reset is applied alone at its minimum length
       (4 cycles of its clock) and longer, and both together with either released first. Both
       strobes are held high through the first ``rst_n`` until the cycle before bench cycle 0,
       and nothing may follow from them (no code restart, no window, no record for two sweeps). The
       registers must be at their reset values after ``rst_n`` and keep their values after
       ``reg_rst_n``, and an access starts in the first ``reg_clk`` cycle after every reset.
       ``rst_n`` comes in traffic with a read and then a write in flight, both performed after the
       reset, and once in the cycle in which ``reg_ack`` is seen, which must drop it at once.
       ``reg_rst_n`` in traffic leaves the records whole. ``reg_rst_n`` comes at every ``reg_clk``
       cycle of a read and of a write, once with the request abandoned and followed by clean
       accesses, and once with the request held through the reset, which must then be performed
     -
     -
   * - runstop
     - ``RUN`` is cleared while a last sweep is pending. That window's records come, the open
       window gives none, and later closes are ignored and not counted. The closed correlogram is
       read back from the bank that ``STATUS.LAST_BANK`` gives and compared with the bench's own
       sums for the photons offered, and a correlogram write while stopped changes nothing.
       ``RUN`` set again restarts the open window in the other bank, a correlogram read while
       running returns 0 and sets ``ACCESS_ERROR``, and a stop cancelled within its sweep keeps
       the window's photons
     - S5
     -
   * - scan_reset
     - each reset asserted while ``scan_en`` is high, first ``reg_rst_n`` with a read acknowledged
       and still requested, then ``rst_n`` with a record waiting at the east port. While
       ``scan_en`` stays high the synchronized resets must stay inactive, so ``reg_ack``,
       ``reg_rdata`` and ``echo_valid`` must hold. Once ``scan_en`` falls the reset must act at
       once, which drops ``reg_ack`` and also ``reg_rdata`` (``reg_rst_n``) or ``echo_valid``
       (``rst_n``). Each reset is then held for at least its minimum length. The first access after it must complete, ``reg_rst_n``
       must leave the core running, and ``rst_n`` must leave every register at its reset value
       and no record
     -
     -

The resets run is given ``+verilator+rand+reset+2``, so the design starts from random values.

The rate figure measures what the code server sustains, not what the program offers. Under the
overload a channel loads exactly P photons a sweep, so at P = 5 and 7.5 ns the figure is
5 / 0.96 us = 5.21. The bench cannot see the design's parameter, so it holds the rate to the
specification's 5.2 and checks that the count over the 32 sweeps is a whole number of photons a
sweep. The programs themselves offer at most P a sweep on average, with gaps before every close,
and their exact records show that nothing offered at that rate was lost. The workload's activity,
used for power, covers both parts of the run.

The figures below are those of the recording run of the area recovery, a clean checkout of
commit a0f5fd0 (run record "Area and wiring recovery in the spine"), with the limits they are
held to. Release 1.0.1 had the same figures but a window latency of 312 cycles, before the six-cycle
refinement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top (``coruh_corr``)
     - partition (``corr_channel``)
   * - ``photon_rate_mcps`` (workload run), at least 5.2
     - 5.208
     - 5.208
   * - ``window_latency_cycles`` (latency run), at most 384
     - 333
     - 333
   * - line coverage, at least 90%
     - 99.4% (1,428 of 1,436)
     - 100% (551 of 551)
   * - branch coverage, at least 90%
     - 98.8% (490 of 496)
     - 99.3% (135 of 136)
   * - mutants caught, all modules (26 of 30) and control logic (14 of 20)
     - 28 of 30, 18 of 20
     - 29 of 30, 17 of 20

The program runs are written by the model for P = 5, and their ``PHOTONS_LOADED`` reads fail at any
other size. ``make bench-sizes`` elaborates the bench with the design at P = 4, 8 and 10 (every
default of the parameter changed in a copy of the RTL), and checks that P = 3 and 11 stop at the
size assertion.

The hit_pairs case was seen to fail with two other TDC models built in place of ours. A model that
stamps the last hit of a cycle fails at the first record of window 2, and one with a dead time of
0.5 ns at the first record of window 0, where 30 then 0 and 31 then 0 lose their second photon. The pulse check of the TDC model was seen
to fail with pulses of 0.05 ns (high too short) and of 0.2 ns (low for 0.034 ns between 31 and 0
in the hit_pairs case). These runs were made once, on copies of the bench and the TDC model with
commit 5a80f70, and no make target repeats them.

ECO 1 testbench patch
=====================

Release 1.2 adds the counter clears by ECO 1, and its testbench is release 1.1's with
``eco/tb.patch`` applied, run on the patched RTL (``make eco1-src``, sign-off configuration
``signoff/coruh_corr_eco1.toml``). The patch adds one run and extends two.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - run
     - what it checks
     - review case
     - figure
   * - counter_clear
     - over 28 sweeps of traffic (photons above and below the near gate, a code start every
       sweep, sweeps of three and four closes with stale photons, two queue overflows and
       ``echo_ready`` held low until windows are dropped), each of the 19 counters is cleared
       once, read at once and read again at the end, both against the bench's own log of events,
       with exact records. While stopped, each counter is cleared alone and all 31 registers are
       read back, so a clear may change no other counter or channel. For ``NEAR_DROPS`` of every
       channel, ``CODE_RESTARTS`` and ``PHOTONS_LOADED`` of every channel, the bench moves an
       event until a read just misses it, which puts the event in the access's cycle, then clears
       one cycle before, in and after that cycle and expects 0, 1 and 1; a scan that never finds
       the cycle fails. ``CODE_RESTARTS`` is driven to 65,535, cleared, and must read 64 exactly 64
       cycles later. Clears in the first access after ``rst_n``, after ``reg_rst_n`` and after
       both, and one held pending through ``rst_n``. ``reg_rst_n`` then cuts a clear of
       ``CODE_RESTARTS`` at every ``reg_clk`` cycle of its transfer, at three phases of
       ``reg_clk`` and two delays of the reset: with ``reg_req`` held the clear must be performed
       after the reset and the counter hold exactly the starts since its last clear; with
       ``reg_req`` dropped and the address, data and direction changed at once (to another
       counter, ``CONTROL``, ``PEAK_THRESHOLD`` or a read) the counter keeps its count or is 0, and
       no other register may change. Both resets together cut it too, and every other register
       must be at its reset value
     - B1 to B6
     -
   * - registers
     - as before, then a write to every counter address: read data 0, the counter 0 after it and
       every other register unchanged (nine counters are nonzero by then)
     - B1
     -
   * - latency
     - as before, and two closes sampled in sweep cycles 0 and 1, timed from the second strobe to
       that window's last record, at most 384 cycles
     - A1
     - ``double_close_latency_cycles``

In the recording run of ECO 1 (commit cf27f72) every run passed on the patched RTL, with the
figures of release 1.1 and a double-close latency of 342 cycles. With only the testbench patch
applied to release 1.1's RTL, counter_clear failed at its first check ("CODE_RESTARTS read 2 just
after its clear, expected 0") and registers at "read 0x0007 gave 0x00000004, expected 0", while
the other runs passed. The counter_clear run also failed on copies of the patched RTL in which a
clear wins over an event of the same cycle (for ``NEAR_DROPS`` and for ``PHOTONS_LOADED`` alone)
and in which a clear also clears the next channel's counter, and the latency run on a copy with
the bound set to 341. The reset cuts failed on copies whose held request registers load in every cycle, or reset only
address bits 2 and 1 (which turns a clear of 0x0007 into a write of ``CONTROL``). A copy whose held
registers reset to 0 passes, since the cut request then reads ``ID`` and leaves no trace at the
pins. These copies were made once, and no make target repeats them. The clear of
a counter stopped at 65,535 is tested on ``CODE_RESTARTS`` alone, and the same-cycle scans leave
out ``QUEUE_DROPS``, ``STALE_DROPS``, ``WINDOWS_DROPPED`` and ``CLOSES_IGNORED``. The scans rest on
a read and a clear started at the same phase of ``reg_clk`` being performed in the same core
cycle, which holds in this RTL but is not in the specification.

Speed grade 8
=============

Speed grade 8 is release 1.2 built with eight photons a sweep. ``make p8-src`` makes its sources in
``build/coruh_corr_p8/src`` from release 1.1's RTL and testbench with ECO 1's patches and the
grade's own patch, and ``scripts/derive_design.py`` writes the design files of both levels
(``coruh_corr_p8`` and ``corr_channel_p8``). The testbench is release 1.1's with ECO 1's patch,
which takes everything that depends on the size from the design file. The design file passes two bench defines, ``PHOTONS_PER_SWEEP`` (8) and ``CASES``
(``"tests/cases/p8/"``), and the bench takes P and the folder of its program runs from them.
Without them, as in ECO 1's configuration, it runs at P = 5 from ``tests/cases/``, so release 1.2
is tested as before. The bench overrides no parameter, and the design checks its own size at both
levels.

Where the bench depends on P:

* The workload run holds the rate to P photons a 128-cycle sweep at 7.5 ns, rounded down to 0.1 per
  us, which gives the specification's 5.2 at P = 5 and 8.3 at P = 8. Under the overload each
  channel must load exactly 32P photons between the two rate reads.
* In the counter_clear run the 16 photons that each queue holds after an overflow load P a sweep,
  so the bench keeps its background photons off the queues for the four sweeps that follow the
  overflow at P = 5 and for two at P = 8, and counts the loads in those sweeps.
* The program runs read the cases of ``tests/cases/p8``, which the model writes at P = 8 (see the
  README of the cases). Their windows case ends with a window change behind 16 stale heads on
  every channel, with eight photons a channel of a single-sweep window hit behind them. In the
  model the last of the 32 starts of that sweep comes at cycle 108 to 113, against the last start
  cycle of 120, and a photon that the sweep misses goes stale, which changes the records and
  ``STALE_DROPS``.

The windows run failed on a copy of the grade's RTL whose code server starts no photon after sweep
cycle 105, at "record 74 ... window 9 amp 224 ..., expected ... amp 256", one photon of channel 1
short. The workload and short_code runs passed on that copy, since at the full rate without stale
heads the last start comes before cycle 100. This copy was made once, at commit aedf22c, and no
make target repeats it.

The runs below were made at commit aedf22c with 4 jobs. ECO 1's configuration checks that the
bench at P = 5 gives release 1.2's figures (run record "ECO 1"):

.. code-block:: text

   make ci-eco1
   signoff run signoff/coruh_corr_eco1.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/eco1_full
   signoff run signoff/coruh_corr_p8.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/p8_top_full
   signoff run signoff/corr_channel_p8.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/p8_partition_full

Every run of the bench passed (11 at the top, 9 at the partition), and so did design, coverage and
mutants. Lock was not applicable, because the checkout has no locked copy to compare with.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - P = 5, ``coruh_corr_eco1``
     - P = 8, ``coruh_corr_p8``
     - P = 8, ``corr_channel_p8``
   * - ``photon_rate_mcps``, at least 5.2 (P = 5) or 8.3 (P = 8)
     - 5.208
     - 8.333
     - 8.333
   * - ``window_latency_cycles``, at most 384
     - 333
     - 333
     - 333
   * - ``double_close_latency_cycles``, at most 384
     - 342
     - 342
     - 342
   * - line coverage, at least 90%
     - 99.4% (1,436 of 1,444)
     - 99.4% (1,436 of 1,444)
     - 100% (551 of 551)
   * - branch coverage, at least 90%
     - 98.8% (492 of 498)
     - 98.8% (492 of 498)
     - 99.3% (135 of 136)
   * - mutants caught, all modules (26 of 30) and control logic (14 of 20)
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 17 of 20

The P = 5 figures and survivors equal those of ECO 1's recording run. The survivors at P = 8 are of
the kinds in the table of section Mutants, with the same reasons. At the top they are the missing reset of
``out_sweep_start`` in the east bus repeater, ``carry_left_missing`` inverted in channel 2, and
``has_start[7]`` inverted as the condition that loads ``carry_left_missing`` in channel 1, which
changes only that flag. In the partition they are the missing resets of ``sweep_start_q`` and
``readback_enable_q``, bit 9 of ``run_left`` stuck at 0, and ``pick_min_lag`` loaded at every block
but block 0. The partition has no bench of its own and is tested as ``u_channel0`` to
``u_channel3`` in the top's bench, with the release's nine partition runs (scan_reset and
counter_clear are left out, as at release 1.2).

CI runs ``make ci-p8``: the lock and design file of both levels and the top's bench. It runs
beside the other steps, as ECO 1's bench does, since neither shares a build folder with them. In a
clean clone of commit 5e44010 with an empty home folder, ``.ci/run`` passed its ten steps in
16 minutes 12 seconds; one after another they had taken 20 minutes 42 seconds (commit ec9d60c). Mutants and coverage of the grade are not in CI, and neither is the partition's run of
the bench, which repeats the top's. Gate-level simulation, the layout, timing and every later check
of the grade were not run at commit aedf22c, because its layouts did not exist yet. The partition
and top sign-offs of the grade's flow build (run record "Speed grade 8") have since run the bench,
the gate-level runs on both netlists, coverage and mutants at both levels, with the figures of the
table above.

ECO 2
=====

ECO 2 adds ``CONTROL.READ_CLEARS`` (bit 1) to release 1.3, with which a read of a counter also
clears it. Its testbench is the speed grade's with ``eco2/tb.patch`` applied, run on the grade's
copy with ``eco2/rtl.patch`` (``make eco2-src``, sign-off configuration
``signoff/coruh_corr_p8_eco2.toml``). The copy's design file adds ``tests/cases/eco2`` to the bench
data and names it in the define ``EXTRA_CASES``. The model counts both clears, a write to a
counter and, in a design with ECO 2, a read of a counter while ``READ_CLEARS`` is 1, and
``python3 model/gen_cases.py --eco2`` writes the cases of that folder at P = 8 (see its README).
The model's own test covers both clears (``make test-model``).

With ``READ_CLEARS`` at 0 the grade's runs keep their stimulus, checks and figures, with one
exception. The registers case writes 0xFFFFFFFE to ``CONTROL`` to show that its unused bits read 0,
and bit 1 is now a field, so the grade's case fails on the ECO 2 RTL at "word 35: read 0x0001 gave
0x00000002, expected 0x00000000". The registers run therefore reads its case from
``tests/cases/eco2``. It is the same stimulus, with ``CONTROL`` read back as 2 and the counter
reads that follow in that state taken as clearing reads (they read 0 either way). The scan_reset
run now sets ``READ_CLEARS`` before the resets. ``CONTROL`` must read 3 after ``reg_rst_n`` from
scan shift and 0 after ``rst_n``.

The sign-off takes twelve runs at most, and the grade's bench has eleven, so ECO 2 adds the one run
read_clears. It runs the five parts below one after another, each from its own reset, and each
part is also a test of its own (``+test=NAME``). The bench makes the frame reads of a program
beside it on the register port, while the program goes on, and the program's other accesses wait
for them.

.. list-table::
   :header-rows: 1
   :widths: 16 62 12

   * - part
     - what it checks
     - review case
   * - read_clear_frames
     - 64 sweeps of traffic with ``READ_CLEARS`` set, on a 1,023-chip code with the near gate at
       40. The bench reads one of the 19 counters every 48 cycles, in address order, 185 reads in
       all and the last frame while stopped. Each read must lie between the events that the model
       puts surely and possibly between the counter's previous read and this one, and each
       counter's reads must add up exactly to the model's count of its events: 87 code restarts
       (80 of them a start a cycle around two reads of ``CODE_RESTARTS``), 4 ignored closes, 4
       dropped windows, 4 stale drops a channel, 3 to 7 queue drops a channel, 17 or 18 near drops
       and 172 or 173 photons loaded a channel. 35 reads have an event that the model can put on
       either side of them. Every counter counts in at least two frames, and the records are exact
     - B7, E17
   * - read_clear_addresses
     - Traffic moves all 19 counters from 0. With ``READ_CLEARS`` set, every address one bit away
       from a counter's that holds no counter is read (248 reads, 0x0107, 0x1007, 0x4014,
       ``CONTROL`` and ``STATUS`` among them), first while running, when the ``CODE`` and
       ``CORRELOGRAM`` reads return 0 and set ``ACCESS_ERROR``, and again while stopped, when they
       return data. Each counter must then hold its whole count. After a clearing read of each
       counter, all 19 are read with ``READ_CLEARS`` at 0. The counters read so far must be 0, and
       every other must hold its count
     - E11
   * - control_fields
     - ``CONTROL`` written with each pair of its fields and with 0xFFFFFFFD, 0xFFFFFFFF and
       0xFFFFFFFE, stopped and running, each read back. After each write, ``CODE_RESTARTS``,
       ``NEAR_DROPS`` and ``PHOTONS_LOADED`` are read twice, and the second read must be 0 exactly
       when bit 1 is 1, so a write of ``RUN`` alone while running stops the clears. Counter reads
       set no ``ACCESS_ERROR``. One window stays open across every write that keeps ``RUN`` at 1
       and gives exact records, so none of them restarted it. A write of bit 1 alone while running
       stops the sweeps, and reads still clear
     - E5, E9, E10, E15
   * - read_clear_port_reset
     - ``reg_rst_n`` in each ``reg_clk`` cycle of a clearing read of ``CODE_RESTARTS``, at each of
       three phases of ``reg_clk`` against ``clk`` and 7 and 15 ns after the edge, with ``reg_req``
       held and dropped (54 cuts each), the counter holding five code starts and one more coming
       during the reset. A read acknowledged before the cut must have returned 5 and leave 1. With
       ``reg_req`` held the read is performed again and returns 6 or 1 (only the start since the
       first), and with it dropped the recovery read returns 6 or 1. Each sweep must show a cut
       that loses the count of a performed read, and leave every other register as it was. Then
       ``READ_CLEARS`` across each reset, with an access in the first ``reg_clk`` cycle after it:
       kept by ``reg_rst_n``, cleared by ``rst_n`` and by both, and a clearing read pending through
       ``rst_n`` or held through both resets performed after them as a plain read
     - E1, E7, E8
   * - read_clear_edges
     - A clearing read against an event in its own cycle, for all seven kinds of counter (19 scans:
       ``NEAR_DROPS``, ``PHOTONS_LOADED``, ``QUEUE_DROPS`` and ``STALE_DROPS`` of every channel,
       ``CODE_RESTARTS``, ``CLOSES_IGNORED`` and ``WINDOWS_DROPPED``). A bisection of plain reads
       finds the offset whose event the read just misses, and clearing reads one cycle before, in
       and after that cycle must return 4, 3 and 3 and leave 0, 1 and 1. Write clears at the same
       offsets must leave 0, 1 and 1, which closes the four kinds that ECO 1's scans left out. The
       offsets must follow the counting delays of the interface specification (a code restart or
       ignored close meets the read one offset after a near or queue drop). Then
       ``CODE_RESTARTS``, ``CLOSES_IGNORED`` and ``NEAR_DROPS`` of every channel are driven to
       65,535 by an event in every cycle. A clearing read returns 65,535, and a read 64 cycles
       later returns exactly 64 while the events go on, or 0 once they have stopped
     - E12, E14, E17

A stale drop comes within the first cycles of a sweep and a window is dropped when it is judged,
at fixed cycles of the sweeps, so for these two kinds the scan moves the read instead of the event.
Each trial starts from ``rst_n`` released 0 to 7 cycles after the ``clk`` edge that follows one
of every three ``reg_clk`` edges, which moves the sweeps by whole cycles against the register
port, and the read starts at a fixed ``reg_clk`` edge. The other scans keep ECO 1's method, an
event moved against a read started at sweep cycle 64 at the same phase of both clocks.

The runs below were made at commit 063f0b8 with 4 jobs, after ``make eco2-src``:

.. code-block:: text

   signoff run signoff/coruh_corr_p8_eco2.toml --only lock,design,bench -j 4 --out build/signoff/eco2_bench
   signoff run signoff/coruh_corr_p8_eco2.toml --only mutants,coverage -j 4 --out build/signoff/eco2_mutants

All twelve runs passed, and so did design, coverage and mutants. Lock was not applicable, because
the work tree has no locked copy to compare with.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - ``coruh_corr_p8_eco2``
   * - ``photon_rate_mcps``, at least 8.3
     - 8.333
   * - ``window_latency_cycles``, at most 384
     - 333
   * - ``double_close_latency_cycles``, at most 384
     - 342
   * - line coverage, at least 90%
     - 99.4% (1,438 of 1,446)
   * - branch coverage, at least 90%
     - 98.8% (492 of 498)
   * - mutants caught, all modules (26 of 30) and control logic (14 of 20)
     - 28 of 30, 19 of 20
   * - simulation time of the twelve runs together
     - 16.0 s (read_clears 7.3 s)

The rate and latency figures are release 1.3's. The survivors are those of the grade's top
(section Speed grade 8): the missing reset of ``out_sweep_start`` in the east bus repeater,
``carry_left_missing`` inverted in channel 2, and ``has_start[7]`` inverted as the condition that
loads ``carry_left_missing`` in channel 1. Two
mutants of the draw over all modules and one of the control draw were proved equivalent and
replaced. Eight mutants of the draw lie in ``config_regs``, and none of them in the logic that
ECO 2 adds, so the draw does not test the new runs. A second draw (``--seed 2``) put two mutants
there, ``plain_write`` stuck at 0 in the new clear term and bit 1 of the write data stuck at 0 at
``READ_CLEARS``, and the registers and scan_reset runs caught them. That draw caught 24 of 30 over
all modules, below the bar of 26, and 17 of 20 in control logic. Its nine survivors lie in
``peak_pick``, ``peak_detect``, the partition's doorway, the code server's copy of the first chips
and ``peak_refine``, none in ``config_regs``, and are open. Copies of the ECO 2 RTL with one fault
each in the new logic were also made once, after the tests were written, and no make target
repeats them. Every fault made the read_clears run fail:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - fault in ``config_regs``
     - part that fails first
     - first failure
   * - a clearing read loses the event of its own cycle
     - read_clear_frames
     - the frame reads of 0x0007 add up to 85, expected 87
   * - the clear comes one cycle after the clearing read
     - read_clear_frames
     - the frame reads of 0x0007 add up to 85, expected 87
   * - a read of any ``NEAR_DROPS`` clears those of every channel
     - read_clear_frames
     - frame read of 0x0014 gave 0, expected 1 to 1
   * - the clear of ``CODE_RESTARTS`` decodes address bits 7 to 0 alone
     - read_clear_addresses
     - read 0x0007 gave 0x00000000, expected 0x00000002 (after the reads of 0x0107)
   * - a write with bit 1 at 0 keeps ``READ_CLEARS``
     - read_clear_addresses
     - read 0x0008 gave 0x00000000, expected 0x00000001 (a read with ``CONTROL`` written 0)
   * - ``CONTROL`` reads back without bit 1
     - read_clear_addresses
     - read 0x0001 gave 0x00000001, expected 0x00000003
   * - ``READ_CLEARS`` without its reset
     - control_fields
     - read 0x0001 gave 0x00000002, expected 0x00000000 (the first access after ``rst_n``)

The first two faults passed read_clear_addresses, control_fields and read_clear_port_reset, since
only a read that meets an event in its own cycle shows them. The frame reads meet one in the two
bursts of code starts, and read_clear_edges failed on both at its first clearing read in the cycle
of the event. The registers run also failed on the faults of bit 1 kept by a write and of the
missing readback, and scan_reset on the missing readback and the missing reset.

With the testbench patch on release 1.3's RTL, without ``eco2/rtl.patch``, the registers run
failed at "word 35: read 0x0001 gave 0x00000000, expected 0x00000002", scan_reset at "CONTROL after
reg_rst_n from scan shift: read 0x0001 gave 0x00000001, expected 0x00000003", and read_clears at
its first frame read of ``CODE_RESTARTS`` ("word 282: frame read of 0x0007 gave 2, expected 1 to
1"). Each of its parts, run alone, failed at its first check of a clear, and the other nine runs
passed.

The ECO 2 bench took 1 minute 38 seconds at 4 jobs for lock, design and bench, of which about 90
seconds build the simulation and 7 seconds run read_clears, the longest run. That is about the time
of the grade's bench, so the whole bench can run in CI, and a shorter set of runs would save at most
those 7 seconds. CI runs it as ``make ci-eco2`` (lock, design file and the whole bench) beside the
other steps, after a step that makes the grade's source copy, which the grade's and ECO 2's
benches share. In a clean clone of commit 2dc17bc with an empty home folder, ``.ci/run`` passed its
twelve steps in 12 minutes 9 seconds. Verilator inlines every task into the process that calls it,
so the patch calls each large task once. The programs of every run share one call of ``run_program``, and the scans
one call of their trial. A first version with a call for each run and each scan took 5 minutes 20
seconds to build.

What these runs leave out:

* ``PHOTONS_LOADED`` is never cleared from above 65,535, so a clearing read that cleared its low
  16 bits alone would pass. It wraps at 2^32, which no run reaches either.
* ``QUEUE_DROPS``, ``STALE_DROPS`` and ``WINDOWS_DROPPED`` are not driven to 65,535.
* The scans rest on a read and a clear started at the same phase of both clocks being performed
  in the same core cycle, which holds in this RTL but is not in the specification, as in ECO 1.
  The moved-read scans rest on the sweeps following the cycle in which ``rst_n`` is released.
* The frame reads hold each count only to the model's bounds for an access (performed 1 to 18
  cycles after its start) and for an event's delay to its counter (2 cycles before to 12 after
  the model's cycle), so a read that is off by a cycle passes unless an event falls there. The
  sums are exact.
* The final frame of a run is read while nothing counts, and no run reads ``WINDOWS_DROPPED``
  within 0.5 us of ``STATUS.RUNNING`` falling (design review, case E13).
* The sign-off runs the bench with seed 1, one phase of ``reg_clk`` against ``clk``. The
  read_clears run also passed at seeds 2 to 7 in a local build of the same bench, once, and no
  make target repeats it.
* Gate-level runs of the ECO's netlist and every layout check are outside these runs.

Checks of the new base
======================

The level ``coruh_corr_p8lp`` has ECO 2's function with the partition renamed
``corr_channel_p8lp``. Its sources are ECO 2's copy (``make eco2-src``) with the rename, which does
not touch the testbench, and then ``p8lp/tb.patch``, applied with ``patch -p1 --fuzz=0``. The patch
leaves ECO 2's twelve runs as they are and adds five runs, each a test of its own, and
``base_checks``, which runs the five one after another, each from its own reset. All five compute
what they expect in the bench, so they need no case folder. They close what ECO 2's runs left out
(section ECO 2), cover design review cases E13 and E14, answer the survivors of the second mutant
draw, and add a part of the run control with ``echo_ready`` low across a stop.

.. list-table::
   :header-rows: 1
   :widths: 15 55 14 16

   * - run (plusargs)
     - what it checks
     - review case
     - cycles, time
   * - ``+test=wide_counters``
     - A hit in every cycle on every channel and no close keep every queue full, so each sweep
       drops 128 - P photons a channel. Two plain reads of each ``QUEUE_DROPS`` one sweep apart
       must differ by exactly 120, a clearing read after 600 sweeps must return 65,535, and the
       next, a sweep later, 120. Then every sweep repeats one pattern with ``echo_ready`` low:
       eight photons of the open window, a close, eight photons of a window that gets no sweep and
       a second close. Each sweep then loads 8 photons a channel, drops the 8 stale ones at the
       start of the next and drops both windows. Plain reads one sweep apart must give exactly 8,
       8 and 2. After 33,400 sweeps a clearing read of every ``PHOTONS_LOADED`` must return its
       exact count (272,083 to 272,131), and one of every ``STALE_DROPS`` and of
       ``WINDOWS_DROPPED`` 65,535. A clearing read a sweep later must return 8, 8 and 2, so all
       32 bits were cleared and the stopped counters count on from 0. The two windows that
       echo_out held leave once ``echo_ready`` rises while stopped, and no other record comes
     - E12
     - 4,357,342, 102 s
   * - ``+test=wide_counters +short``
     - the same with 8,400 sweeps of the pattern, so ``WINDOWS_DROPPED`` reaches 16,828 and is
       read exactly instead of at 65,535, and ``PHOTONS_LOADED`` reads 72,083 to 72,131. Every
       other counter stops at 65,535 as above
     - E12
     - 1,157,342, 28 s
   * - ``+test=final_frame``
     - Six trials, each from ``rst_n``. One window waits in echo_out with ``echo_ready`` low, two
       closes and a third, ignored, come in one sweep, and ``RUN`` is cleared in that sweep, with
       hits on every channel every fourth cycle throughout. The window of the first close then
       fills echo_out, and the empty window of the second is dropped once it is judged, after
       ``RUNNING`` has fallen. ``STATUS`` is polled from four phases against the fall, and a
       clearing read of ``WINDOWS_DROPPED`` is started at once or 67 cycles (0.5 us) after the
       ``STATUS`` read that shows ``RUNNING`` at 0, then another 0.5 us after it. The two reads
       must hold the drop exactly once, the read after 0.5 us must hold it, and one read started
       at once must miss it. Clearing reads of ``CLOSES_IGNORED`` and of ``NEAR_DROPS``,
       ``QUEUE_DROPS``, ``STALE_DROPS`` and ``PHOTONS_LOADED`` of channels 0 and 3 after
       ``RUNNING`` has fallen, then again 0.5 us later, must leave all of them at 0 while the hits
       go on, and a code start while stopped must count
     - E13
     - 2,040 a trial, 0.3 s
   * - ``+test=pin_timing``
     - For ``NEAR_DROPS`` and ``QUEUE_DROPS`` of every channel, ``CODE_RESTARTS`` and
       ``CLOSES_IGNORED``, a bisection moves one event at the pins against a plain read started at
       sweep cycle 64 and finds the first offset whose event the read misses. That offset plus the
       counter's delay from the pins in the interface specification (3 cycles for a hit, 2 for a
       strobe from its pin) is the cycle in which the read was performed. It must lie after the
       ``reg_clk`` edge that samples ``reg_req`` high and no later than the cycle in which
       ``reg_ack`` rises (sweep cycles 70 to 82), and be the same for all ten counters (74)
     - E14
     - 37,301, 0.7 s
   * - ``+test=runstop_ready``
     - ``echo_ready`` low from the start. Window 0 waits in echo_out, and ``RUN`` is cleared
       while the last sweep of window 1 is pending, so window 1 fills echo_out after the sweeps
       have stopped. For three sweeps after ``RUNNING`` has fallen no record may leave,
       ``echo_valid`` must stay high, ``WINDOWS_DROPPED`` must read 0 and ``WINDOW`` 2, and a
       readback of the closed bank must give the bench's sums. When ``echo_ready`` rises both
       windows leave in order with exact records, within 16 cycles, and the photon of the open
       window gives none. ``RUN`` set again with ``echo_ready`` low restarts window 2 in the other
       bank, and a stop in its last sweep leaves its records waiting until ``echo_ready`` rises for
       one cycle in three
     - S5
     - 5,530, 0.1 s
   * - ``+test=peak_shapes``
     - The code is the 1,023-chip m-sequence of x^10 + x^7 + 1. A group of photons at phase 0
       that meets every chip of value 1 once adds a triangle of 16,384, and exactly 0 at every lag
       more than one chip away, because the sequence's shifts have one more 1 than -1 and
       correlate to -1 (every chip of value 0 gives 32 there). Window 0 puts such a group in the
       first pair of a block and 128 photons eight lags before it, in the block before. Window 1
       puts a full group at lane 5, 256 photons at lane 3 and a full negative group at lane 4,
       which gives local maxima in pairs 1 and 2 of one block, the larger in pair 2. The bench's
       model must rank the groups so, and the records are exact. Before the windows every
       ``CODE`` address of the server's copy of chips 0 to 259 is read back with write data 0,
       and the photons meet every chip count, so many segments wrap into the copy. The run
       starts with the peaks run's two programs (peaks and saturation), each from its own reset,
       so that saturated runs and peaks at block edges also pass through the gated peak logic
       of release 1.6
     - (mutant survivors)
     - 41,925, 1.1 s
   * - ``+test=base_checks``
     - the five runs above in the order final_frame, pin_timing, runstop_ready, peak_shapes,
       wide_counters; ``+short`` selects the short wide_counters
     -
     - 31 s with ``+short``

The cycles are those of the last part from its own reset, as the run prints them. The times are
those of the sign-off's simulator on one thread, in the run described below (section What was
run). The five runs take 104 s together, or 30 s with ``+short``, and base_checks was run as one
only with ``+short``.

The counters cannot reach their width faster by legal stimulus. ``PHOTONS_LOADED`` grows by at
most P a sweep, so it passes 65,535 after 8,192 sweeps at the earliest (1,048,576 cycles).
``STALE_DROPS`` counts the heads of a queue of 16, and the pattern gives it P a sweep, so it stops
at 65,535 in the same 8,192 sweeps. ``QUEUE_DROPS`` gains at most one a cycle. ``WINDOWS_DROPPED``
gains at most two a sweep, since a third close in a sweep is ignored, so it needs 32,768 sweeps
(4.2 million cycles, about 100 s in the simulator), which is what makes the full run long. The short
run therefore takes every counter but ``WINDOWS_DROPPED`` to its width, and the full run takes all
of them.

The sign-off takes twelve runs at most, and ECO 2's bench lists twelve, so none of these fits beside
ECO 2's runs: a design file with a thirteenth run fails the design check ("bench/runs: 13 runs (at
most 12)"). The new base's sign-off therefore runs ECO 2's bench as it stands, from a copy without
the patch, and the patch's runs form a bench of their own. ``make p8lp-bench`` applies the patch to
a second copy (``build/coruh_corr_p8lp/checks_src``), writes a design file that lists only the patch's
runs (``checks_full.json``, or ``checks_short.json`` with ``+short``), and runs it with the study
configuration ``signoff/coruh_corr_p8lp_checks.toml`` and ``--only design,bench``. The full count
runs in ``make p8lp-checks``, and the short one in CI (``make p8lp-bench LP_BENCH=short``), where the five runs,
with compiling, took 116 s. The sign-off asks for all runs of one bench together to stay under
40 seconds, because the gate-level runs and the mutants repeat them. A bench of its own keeps the
sign-off's twelve runs at 13.6 s, but its mutants and coverage do not count the new runs. The
survivors that peak_shapes kills (table below) were therefore shown killed on mutated copies,
not by the sign-off's mutants check.

Design review cases E13 and E14
-------------------------------

E13 is covered in full by the final_frame run. In its six trials the first read of
``WINDOWS_DROPPED`` missed the late drop in three of the four started at once, and the read started
0.5 us after the ``STATUS`` read held it in both trials.

E14 can be covered from the pins only as far as the interface specification places an access. The
master knows the cycle in which the core performs a read only to lie between the ``reg_clk`` edge
that samples ``reg_req`` high and the rise of ``reg_ack``, 13 cycles at this phase of ``reg_clk``,
so the pin_timing run holds every counter's delay to that window, and to one another exactly. A
delay that is wrong by the same number of cycles for all four counters timed from the pins, and by
less than the window, can't be seen at the pins. The counters of events inside the design
(``STALE_DROPS``, ``PHOTONS_LOADED`` and ``WINDOWS_DROPPED``) have no delay from the pins in the
specification, and the run does not time them. The bound of 16 cycles from the start of a sweep
for ``STALE_DROPS`` is not checked either.

Mutant survivors of the second draw
-----------------------------------

The draw of ``--seed 2`` on ECO 2's copy left six survivors over all modules (24 of 30 caught, four
proved equivalent and one set aside) and three in control logic (17 of 20). The peak_shapes run
catches three. Each was checked on a copy of ECO 2's RTL with that mutation alone, outside the
repository (for the two of ``u_channel3``, a second copy of the partition whose ``peak_pick``
carries it, in ``u_channel3`` alone), and again on the sign-off's own mutated netlist with
``+signoff_mutant=N``. The other six change nothing at the pins in legal operation, and all five new
runs (with ``+short``) passed on each of them in the mutated netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivor (draw, number)
     - test or reason
   * - ``last_wins`` stuck at 1 at pair 0 in ``apart_last`` of ``u_channel3.u_peak_pick`` (all, 0)
     - caught by peak_shapes, window 0: when the block's best is pair 0, the block's pair 3 is
       ORed into the rank 1 candidate taken from the block before. First failure "record 7 ...
       rank 1 ch 3 window 0 amp 1344 range 74557, expected ... amp 4096 range 245531"
   * - ``!mask[2]`` stuck at 1 for pair 1 in ``best_pick`` of ``u_channel3.u_peak_pick`` (all,
       26)
     - caught by peak_shapes, window 1: pair 1 is then picked beside a larger pair 2, and the
       block's best is the OR of both. First failure "record 14 ... rank 0 ch 3 window 1 amp 12448
       range 258503, expected ... amp 8352 range 257976"
   * - ``access_write`` stuck at 1 in the clock enable of the server's copy of the first chips
       (control, 101)
     - caught by peak_shapes: a ``CODE`` read then writes its write data into the copy. First
       failure "record 0 ... amp 8192 ..., expected ... amp 15424"
   * - no reset on ``u_channel0.sweep_start_q`` (all, 8) and on ``u_channel2.u_peak_pick.block_apart``
       (all, 25)
     - both load in every cycle from logic that is 0 while the core is in reset, so the first clock
       edge of any reset clears them, and every reset lasts at least four cycles with the clock
       running. The kind is that of the table in section Mutants
   * - ``u_channel0.u_peak_pick.selected_valid`` stuck at 1 (all, 30)
     - the partition then sends a result wherever the pair stage holds block 127, valid or not.
       After a last sweep the ranks hold, so the extra results repeat the real one, and in other
       sweeps the ranks are empty from block 0 on, so they are empty records that reach the
       refinement's store a sweep after the last window was refined and are overwritten before
       the next is complete, since the refinement takes a window within about 60 cycles of its
       records (our reading of ``peak_refine``, not a simulation)
   * - ``first_block`` stuck at 0 in ``inner_left_missing`` of ``u_channel0``'s ``peak_detect``
       (all, 34)
     - changes only the left neighbour of a saturated record, which the refinement never uses, as
       for ``carry_left_missing`` in section Mutants
   * - ``block_valid`` stuck at 1 in the load of ``held_threshold`` and ``held_min_lag`` of
       ``u_channel3``'s ``peak_detect`` (control, 100)
     - the registers then also load at block 0 of sweeps that are not last, and every last
       sweep loads them again at its own block 0 before its first block is judged, which is the
       only time they are used
   * - the ``EMPTY_CHECK`` match inverted in the update of ``empty_count`` in ``peak_refine``
       (control, 107)
     - equivalent: the count then clears in every state but ``EMPTY_CHECK`` and holds there, and
       it is 0 on entering ``EMPTY_CHECK`` in both versions, since it is 0 after reset, clears in
       ``EMPTY_CHECK`` and wraps from 7 to 0 as ``EMPTY`` ends. ``EMPTY`` counts from 0 in both

With the three caught, the draw would catch 26 of 30 over all modules and 18 of 20 in control
logic, if the draw on the new base's copy is the same (it follows each expression's text, and the
rename changes only the partition's module name). That was not run.

Faults seen by the new checks
-----------------------------

The checks of the new runs were seen to fail on copies of ECO 2's RTL with one fault each and on
copies of the bench with one planted wrong expectation, each built outside the repository and run
with the run named. No make target repeats them.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - fault
     - run
     - first failure
   * - a clearing read of ``PHOTONS_LOADED`` clears bits 15 to 0 alone
     - wide_counters
     - "PHOTONS_LOADED[0] gave 65544 a sweep after a clearing read of 72083, expected 8"
   * - the read of ``PHOTONS_LOADED`` returns bits 15 to 0 alone
     - wide_counters
     - "PHOTONS_LOADED[0] gave 6547 to a clearing read, expected 72083"
   * - the 16-bit counters wrap instead of stopping at 65,535
     - wide_counters
     - "QUEUE_DROPS[0] gave 6596 to a clearing read at 65,535"
   * - a stale drop is counted only every other cycle
     - wide_counters
     - "STALE_DROPS[0] gained 4 in a sweep of the pattern, expected 8"
   * - a window counts as having room with 16 free places instead of 8
     - wide_counters, runstop_ready
     - "8 records after 1536 cycles, expected 16"; "both windows wait: read 0x0008 gave
       0x00000001, expected 0x00000000"
   * - planted: 121 queue drops expected a sweep instead of 120
     - wide_counters
     - "QUEUE_DROPS[0] gained 120 in a sweep of a hit every cycle, expected 120" (121 in the
       planted copy)
   * - the empty window dropped in ``EMPTY_CHECK`` is not counted
     - final_frame
     - "WINDOWS_DROPPED read 0 cycles after RUNNING read 0 gave 0, and 0.5 us after it 0"
   * - near drops are counted while stopped
     - final_frame
     - "NEAR_DROPS[0] read again after its read once RUNNING was 0 (81): read 0x0014 gave
       0x00000046, expected 0x00000000"
   * - ``CODE_RESTARTS`` counts only while ``RUN`` is 1
     - final_frame
     - "CODE_RESTARTS while stopped: read 0x0007 gave 0x00000000, expected 0x00000001"
   * - planted: a read started at once must hold the drop
     - final_frame
     - "WINDOWS_DROPPED read 0 cycles after RUNNING read 0 gave 0"
   * - near drops one cycle later, through one more register
     - pin_timing
     - "CODE_RESTARTS: read performed in sweep cycle 74, NEAR_DROPS[0] in 73"
   * - planted: a hit counts 13 cycles after its pin instead of 3
     - pin_timing
     - "NEAR_DROPS[0]: counted as performed in sweep cycle 84, outside 70 to 82"
   * - planted: the records must leave within 10 cycles of ``echo_ready`` rising
     - runstop_ready
     - "the 16 records took 16 cycles after echo_ready rose"
   * - planted: the ``CODE`` read-back compared with the inverted code
     - peak_shapes
     - "CODE half 0 read back 0xbf0e03ff"
   * - the three mutations of the survivor table
     - peak_shapes
     - as in that table

A copy whose echo_out takes a record only in some cycles failed runstop_ready at the window order
check, before its timing check, which the planted copy shows instead. Some checks were not seen to
fail on a fault of their own: in runstop_ready the reads of ``WINDOW``, ``STATUS`` and the closed
bank while the records wait, and the records after the restart; in final_frame and wide_counters
the count of the records that leave after the stop (the same check failed with the room fault in
wide_counters); the rates of ``PHOTONS_LOADED`` and ``WINDOWS_DROPPED`` in wide_counters, whose
code is that of the ``STALE_DROPS`` rate; and the end checks of the bisection in pin_timing. The
``schedule:`` checks, which fail a run whose stimulus does not make the case it is written for,
were seen to fail while the runs were written, on stimulus that missed its case, and not on a
planted fault.

What was run
------------

The runs were made in a build of the new base's bench from ECO 2's copy of commit bfcf282 (``make
eco2-src``) with ``p8lp/tb.patch`` applied, before the rename, which changes no module that the
bench names. The sign-off's simulator ran them from two design files made for the purpose, outside
the repository, with ECO 2's design file's sources and defines:

.. code-block:: text

   signoff run <ECO 2's design, its twelve runs on the patched bench> --only design,bench -j 4
   signoff run <ECO 2's design, the seven runs of the table> --only design,bench -j 4

ECO 2's twelve runs passed on the patched bench with ECO 2's figures (8.333, 333 and 342), and the
seven runs of the table passed. The mutant draw came from ``signoff run
signoff/coruh_corr_p8_eco2.toml --only design,bench,mutants --seed 2 -j 4`` on ECO 2's copy. The
survivor and fault copies were built with the sign-off's simulator flags and run outside the
sign-off, with the bench of commit e48d30a. The patch changed after that in two names and two
comments alone.
Coverage, the gate-level runs and the mutant check were not run on the patched bench, and nothing
was run on the renamed copy.

What these runs leave out:

* ``PHOTONS_LOADED`` is not taken to its wrap at 2^32.
* The short run does not take ``WINDOWS_DROPPED`` to 65,535.
* ``CLOSES_IGNORED`` and ``NEAR_DROPS`` are taken to 65,535 by ECO 2's read_clear_edges, not here.
* E14 is held only to the access window at the pins, and the counters of events inside the design
  are not timed (section Design review cases E13 and E14).
* The reads of wide_counters rest on a sweep being exactly 48 ``reg_clk`` periods at the sign-off's
  periods, so that reads started at one sweep cycle are performed at one cycle of their sweeps.
  Another ratio of the two clocks would move them by a few cycles, and the exact differences
  would then hold only as bounds.

What the bench does not check
=============================

The TDC rule and the pulse limits are assumptions on the delivered macro, so the bench checks the
design against our model of the TDC and not against the TDC. Every hit rises at the middle of its
fraction step, so two hits on one line are never closer than 0.23 ns, and no run drives the 0.2 ns
spacing that the pins accept.

Scan is held off (``scan_en`` low) in every run but scan_reset. That run raises ``scan_en`` for
about 0.4 ns in a low phase of ``clk`` and away from every ``reg_clk`` edge, so no flip-flop is
clocked while it is high and a netlist with its scan chains shifts nothing. The bench does not
exercise the scan chains or the clock gates' test enable. The chains are shifted in a simulation of
the routed netlists instead (see Checks of the routed layouts). The register port is driven with one
phase of ``reg_clk`` to ``clk`` per seed. The records of the traffic in the resets
run are checked for their order and form only, since the reset cuts them at an arbitrary point.

Mutants
-------

The sign-off's mutant check counts a mutant as caught when any run fails or hangs with it. The
figures below are from the recording run of the area recovery (commit a0f5fd0), and its
survivors are those listed here, the same as in release 1.0 and 1.0.1. None of them lies in the rebuilt
code server, ``echo_out`` or ``peak_refine``. The sign-off groups lock, design, bench, mutants and coverage of each level, run
separately at commit 5a80f70, gave the same counts. The top level caught 28 of the 30
mutants drawn over all modules and 18 of the 20 drawn in control logic. The scan_reset run catches
``scan_en`` stuck at 0 in the register-port reset synchronizer (``u_reg_rst_sync``), which the other
runs leave alive. The partition, which is tested through this bench as ``u_channel0`` to
``u_channel3``, caught 29 of 30 and 17 of 20. The saturation case has a reported run on lanes 1
to 6 of one block and one carried from lane 6 of a block to lane 6 of the next, because the first
run at P = 5 left two partition mutants of the run-start logic in ``peak_detect`` alive
(``run_start[1]`` inverted in ``has_start[6]``, and ``latest_start[6][5]`` inverted in the lag
offset of lane 6). Both are caught since. The survivors change nothing that the pins show in legal
operation:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - why no run can catch it
   * - no reset on ``out_sweep_start`` of the east bus repeater and on the last lane total
       ``g_total[7].sum_q`` of channel 1's ``lane_sum`` (top), and on the doorway registers
       ``sweep_start_q`` and ``readback_enable_q`` (partition)
     - their inputs are 0 while the core is in reset, so the first clock edge of a reset clears
       them, and everything they drive is held in reset until then
   * - ``carry_left_missing`` loaded on the wrong condition (top, channel 1), bit 9 of
       ``run_left`` stuck at 0 (partition)
     - both change only the neighbour values of a saturated record, which the refinement never
       uses, because a saturated peak is reported at its middle without a fit
   * - the read-back select of channel 1 stuck on in the east bus repeater (top)
     - channel 1 then also reads its own RAM while another channel is read back. Read-back runs
       only while stopped, when no peak record can be pending, and the register port takes the
       word of the addressed channel
   * - ``pick_threshold`` and ``pick_min_lag`` loaded at every block but block 0 (partition)
     - they are then loaded from the last block of the sweep before, which passes after the
       sweep start has sampled the new values, so they hold the same values. A last sweep always
       follows a running sweep, since a close is only accepted while sweeps run

On ECO 1's patched copy the recording run caught 27 of 30 mutants over all modules and 19 of 20 in
control logic. The draw follows the design, so it is not release 1.1's. Its survivors are the
missing resets of ``out_sweep_start`` and ``g_total[7].sum_q`` and two of ``carry_left_missing``
in channels 1 and 2 (its load condition, and the condition that it feeds inverted), all of the
kinds in the table above. A run of the patched copy with release 1.1's testbench left one survivor
in the new logic, the write condition of the ``STALE_DROPS`` clear inverted, which the counter_clear
run catches.

Checks of the routed layouts
============================

Sign-off times each level by itself, with the partitions as timing views at the top, and does not
trace scan chains. ``make signoff`` therefore runs our own checks on the routed layouts after the
sign-off of both levels. Each one fails on a missing file or report section, and each must fail on
every planted fault of the second table, which ``make signoff`` also runs every time. The figures
are from the recording run of the area recovery, a clean checkout of commit a0f5fd0 (run record
"Area and wiring recovery in the spine"), where each check read the sign-off's extraction of each
level at its corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check (make target)
     - what it checks, and the figure
   * - flat timing (``top-timing``)
     - The top and the four partitions from their routed netlists, each with its own SPEF, in
       func and shift at the slow and fast corners. Func setup +0.942 ns (slow), hold +0.082 ns
       (fast). TDC capture against the 2.4 ns and 0.5 ns bounds: setup +4.387 ns (slow), hold
       +0.512 ns (fast).
   * - port budgets (``top-timing``)
     - Each side of a path between the top and a partition must fit in half the period, counted
       from the mean clock arrival at the doorway registers (2.207 ns, slow, func). Worst margin
       +1.269 ns on the top's side (``code_chips[99]`` into channel 0), +1.939 ns on the
       partitions' side.
   * - TDC clock (``top-timing``)
     - The TDC clock pin against the capture flops: 0.010 ns (slow) and 0.005 ns (fast) against
       0.5 ns, with a target of 0.15 ns.
   * - TDC ring, supply and channels (``top-layout``)
     - No cell and no Metal1 to Metal4 shape within the 10 um ring. ``VDD_TDC`` reaches only the
       TDC, touches no ``VDD`` shape and drops 0.050% at 9.6 mW against 2%. Each row of
       partitions has one plain channel, and both are 39.84 um against 40 um.
   * - floorplan (``top-floorplan``, ``partition-checks``, ``check-floorplan``)
     - Macro and partition orientations, pin sides and layers, no signal above TopMetal1 (Metal5
       in the partition), and the eight top scan chains traced whole (764 flops of the top's own
       in chain 0, 671 or 672 in the others). The routed partition's utilization must lie within
       51.5% to 52.5%, so that it rounds to the 52% target. A placed partition lacks the tree and
       the repairs, which add about 3%, so in CI it only has to lie within 45% to 56%.
   * - scan shift (``scan-shift``, ``top-scan-shift``)
     - 256 random bits shifted through every chain of the routed netlists, with cells from the
       kit's Liberty: the partition's four chains of 1,252 or 1,253 flops, and the top's eight
       chains of 3,176 to 3,269 flops, each through two partition chains.
   * - clock tree (``clock-tree``)
     - The partition's insertion delay and its spread from the mean, at both corners: mean
       1.232 ns and spread 0.067 ns (slow), mean 0.548 ns and spread 0.034 ns (fast), against
       0.15 ns.
   * - four-state reset (``four-state``)
     - No control output is unknown after reset, in a four-state simulation of the RTL.
   * - refinement timing (``refine-timing``)
     - A unit simulation of ``peak_refine`` and ``echo_out`` for what the bench does not reach:
       55 cycles from the take to the last push, the records of an empty window that follows
       pushed one a cycle with the last 10 cycles after the window before, one ``RANGE_OFFSET``
       for all eight records of a window when the register changes 20 cycles after the take, and
       an empty window judged after the last push of the window before, sent after ``echo_ready``
       rose for ten cycles in the refinement and dropped while it stays low.
   * - strict antenna rules (``antenna-strict``)
     - The kit's antenna deck with no diode counted that only a higher metal joins. The kit's own
       deck counts such diodes, and the top's router judges the nets across the partitions'
       edges only from the antenna areas in their abstracts. No marker on either GDS.

The constraints set no limit on clock slew, so no check of ours measures it. Sign-off
reports it as ``clock_slew_ps``. Density rules were not run on either GDS, and neither layout has
metal fill.

The spin's levels also get a clock report (``make clock-report``, run record "Clock and timing
reports of release 1.5"). Each level is timed in OpenROAD from its routed netlist and the
sign-off's extraction, in both modes at both corners: the clock arrival at every register and
macro clock pin, split by whether a clock gate lies above it, OpenSTA's worst skew, and setup and
hold at every gate's enable. The TDC clock and the port budgets run as in ``top-timing``. Every
table ends with its row count and every log with its closing line, so the report fails on a
missing file, a cut table or log, a failed session, a gate whose enable is not timed and a sink
whose tree does not end at a clock port. ``make clock-report-root-gates`` runs it on copies with a
gate planted between each ``clk`` port and its tree, where every register must read as gated.

``make p8-checks`` runs the same checks with the same planted faults on speed grade 8, with the
same limits. The make variables ``CHECKED_CH`` and ``CHECKED_PARTITION`` point the checks at the
grade's partition, ``CHECKED`` at its top and ``DESIGN_ROOT`` and ``DESIGN_FILE`` at its copy of
the RTL, and each script takes the partition's module from ``PARTITION``. Its figures are in the
run record "Project checks on speed grade 8".

Planted faults
--------------

Each item of the top's layout and floorplan checks has at least one fault of its own, and so does
every other check. ``scripts/plant_fault.py`` writes a fault into a copy
of the routed DEF or netlist, under ``build/top_faults`` or beside the check's log, and stops if
the change did not happen exactly once. The rule then wants the check to fail and to print the
item's own FAIL line, so a copy that fails for another reason does not count. The DEF faults of
the top are in the rules ``top-layout`` and ``top-floorplan``, by name and item, and a name below
is the kind that ``plant_fault.py`` takes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - fault
     - how it is planted
     - check
     - FAIL line
   * - partition not linked (``unlinked``)
     - the module of a copy of the partition netlist renamed
     - flat timing
     - ``FAIL partitions``
   * - slow doorway path (``slow_cells``)
     - the partition's buffers on the worst setup path through its ports made
       ``sg13g2_dlygate4sd3_1``, one at a time in path order, until that path misses by 0.2 ns
       (``scripts/doorway_path.tcl``), in a copy of the partition netlist whose SPEF is left as
       it was
     - flat timing, func, slow
     - ``FAIL setup func slow``
   * - capture flop ahead of the tree (``tdc_clock``)
     - one capture flop clocked from the ``clk`` port in a copy of the top's netlist
     - TDC clock
     - ``FAIL tdc_skew slow``
   * - budget too small
     - ``BUDGET_NS=1.0``
     - port budgets
     - ``FAIL top_side func slow`` and ``FAIL partition_side func slow``
   * - cell in the ring (``ring``)
     - one ``tdc_capture`` cell moved 2 um east of the TDC
     - top layout, top floorplan
     - ``FAIL tdc_ring``
   * - ring not blocked (``ring_blockage``)
     - the ring's Metal3 blockage shrunk to the TDC's outline
     - top floorplan
     - ``FAIL tdc_ring``
   * - ``VDD_TDC`` joined to ``VDD`` (``supply_short``)
     - the north ``VDD_TDC`` strap run on east until it meets the ``VDD`` strap on its track
     - top layout, top floorplan
     - ``FAIL tdc_supply``
   * - TDC drop over 2% (``supply_drop``)
     - every ``VDD_TDC`` strap drawn at a thousandth of its width
     - top layout
     - ``FAIL tdc_drop``
   * - channel too wide (``channel``)
     - ``u_channel1`` moved 1 um east, which makes its channel 40.84 um
     - top layout
     - ``FAIL channels``
   * - partition out of its row (``row``)
     - ``u_channel1`` moved north by its own height, which leaves the north row without a channel
     - top layout
     - ``FAIL channels``
   * - unrouted layout (``unrouted``)
     - the wiring of every signal net removed, the power grid kept
     - top layout
     - ``FAIL sections``
   * - cut-off DEF (``truncated``)
     - the DEF cut off in the middle of its NETS section
     - top layout, top floorplan
     - ``FAIL read``
   * - no rows (``no_rows``)
     - every ROW statement removed
     - top floorplan
     - ``FAIL sections``
   * - mirrored code RAM (``code_ram``)
     - ``u_code_ram0``, north of the middle, placed FN
     - top floorplan
     - ``FAIL code_rams``
   * - partition in the wrong orientation (``orientation``)
     - ``u_channel0``, a north partition, placed FS like the south ones
     - top floorplan
     - ``FAIL partitions``
   * - unplaced cell (``unplaced``)
     - one standard cell made UNPLACED
     - top floorplan
     - ``FAIL placed``
   * - pin without a shape (``pin_shape``)
     - the shape of ``reg_ack`` removed
     - top floorplan
     - ``FAIL pins_placed``
   * - signal pin on the wrong edge (``pin_side``)
     - ``echo_valid`` moved from the east edge to the same place on the west edge
     - top floorplan
     - ``FAIL pin_sides``
   * - supply pin on the wrong layer (``pin_layer``)
     - the first ``VDD_TDC`` pin shape put on TopMetal1
     - top floorplan
     - ``FAIL pin_layers``
   * - signal wire on TopMetal2 (``top_metal``)
     - one TopMetal1 segment of a signal net put on TopMetal2
     - top floorplan
     - ``FAIL routing_layers``
   * - broken scan chain (``scan_break``)
     - the first scan input (SCD) in the NETS section taken off its net
     - top floorplan
     - ``FAIL scan_chains``
   * - no level given
     - ``CHECK_LEVEL`` left unset
     - top floorplan
     - ``FAIL arguments``
   * - partition utilization too high (``utilization``)
     - 200 unconnected ``sg13g2_buf_16`` (9,072 um2) added to the routed partition
     - routed partition floorplan
     - ``FAIL utilization``
   * - mirrored accumulator RAM
     - the partition's north-east RAM placed FN in a copy of its placed DEF
     - placed partition floorplan (CI)
     - ``FAIL accumulator_rams``
   * - flop held in reset
     - one ``RESET_B`` of the partition netlist tied low
     - scan shift
     - ``FAIL chain``
   * - lockup latch never open
     - the ``GATE_N`` of the top's lockup latch tied high
     - top scan shift
     - ``FAIL chain 0``
   * - tree spread too wide
     - a spread limit of 1 ps
     - clock tree
     - ``FAIL spread/clk``
   * - ``echo_valid`` without its reset
     - its reset assignment deleted in a copy of ``rtl/echo_out.sv``
     - four-state reset
     - ``FAIL four_state: echo_valid unknown``
   * - offset added record by record
     - ``range_offset`` in place of the sampled ``window_offset`` in a copy of
       ``rtl/peak_refine.sv``
     - refinement timing
     - ``FAIL refine_timing: window 10 record N range``
   * - session without its SPEF
     - the partition's func slow session pointed at a SPEF that does not exist
     - clock report
     - ``FAIL files corr_channel_p8lp func slow``
   * - cut table
     - a copy of that session's gate table cut to half its lines
     - clock report
     - ``FAIL clock_report: ... no end line``
   * - cut TDC log
     - the fast TDC check's log without its closing line
     - clock report
     - ``FAIL clock_report: ... no closing line of check_tdc_skew``
   * - diode joined by Metal2 alone
     - an inverter whose input ends in 500 um of Metal1, with its diode joined through Metal2
       alone (the kit's own deck passes it)
     - strict antenna rules
     - ``FAIL Ant.b_Metal1``
   * - repair inverter pair after a logic inverter of the core reset
     - an ``sg13g2_inv_4`` and an ``sg13g2_inv_1`` put after each inverter of the core reset whose
       loads are logic alone, in front of one of those loads, in a copy of the top's clock-stage
       database (``tests/reset_planning/inverter_pair.tcl``); the flow's planning must walk it
       to the same loads and buffers, and the planning of commit 446e7c8 must stop on it
     - core reset planning (``make p8lp-reset-planning``)
     - ``reset: ... takes ... through an odd number of inverters`` (commit 446e7c8's planning)

Two of these faults are larger than a layout is likely to be wrong. Every doorway path has over
2.1 ns of setup slack at the slow corner, and one delay cell in place of a buffer took at most
0.86 ns from it, so the timing fault takes several buffers in series on one path. On release 1.0 it took
four on the reset path into channel 3, from +2.122 ns to -0.534 ns (run record "Project checks in
the layout tool"). The TDC supply drops 0.05%, and a hand estimate keeps it near 0.2% even with
straps of TopMetal2's minimum width of 2 um, so the drop fault narrows them far below that.

Some items have no fault of their own yet: the parasitics, hold and TDC capture items of flat
timing, the clock tree's tree and sinks items, and the items of the partition's floorplan check
other than utilization and the RAM orientation.

Equivalence of release 1.6
==========================

Release 1.6 adds clock gates and the skip of empty middle sweeps, and neither may change what the
ports show. ``make p8lp-gate-equiv`` proves as much of that as the equivalence checker can decide.
It compares the synthesized netlist of each level with release 1.5's RTL, from both resets held
for four cycles and with ``scan_en`` at 0, and each unit that the change touched, synthesized
alone from release 1.6's RTL, with release 1.5's copy of the same unit. At the top the partitions
and the TDC are black boxes, and the accumulator and code RAMs are compared at their pins. Each
level's netlist and each unit's netlist is also proved equal to the RTL that it came from, so a
unit's proof carries over to the level through the RTL, where the units are wired as before. A
proof that the checker leaves undecided fails the target, and so does a difference where none is
expected. The target therefore fails until the undecided proofs below are settled.

How pins are compared
---------------------

A pin is compared by what it does. A RAM ignores its address, data and bit mask while ``MEN`` is
low, and an edge with ``MEN`` low changes neither its words nor its output, so its address is
compared masked with ``MEN`` and its data and mask with ``WEN`` as well. In release 1.6 the
accumulator RAMs hang behind the partition's root gate. For the comparison they take the ungated
clock, and the gate's enable joins their ``MEN``, which is the same thing for the kit's memory.

A partition takes the code bus only in a cycle of its own ``code_valid``, because the doorway
registers of the bus feed only ``batch_slots``, which writes a slot with ``code_valid_q``. The
partitions' bus pins at the top are therefore compared masked with each partition's
``code_valid``, and so are the west bus repeater's outputs in its unit proof. This rests on reading
the partition's RTL, since its own proof (``partition_code_bus`` below) is undecided.

Inputs that release 1.6 adds (``scan_en`` of ``peak_pick``, ``config_regs`` and
``bus_repeater``, ``batch_empty`` of ``channel_ctrl``) are added to release 1.5's copy unread.

Results
-------

The figures are from the run of commit 215afb6 at four threads (run record "Equivalence of
release 1.6 with release 1.5"). The budget was 900 s a level and 600 s a unit.

.. list-table::
   :header-rows: 1
   :widths: 20 44 22 14

   * - proof
     - what is compared
     - result
     - time
   * - ``partition_self``
     - the partition's netlist with release 1.6's RTL, without reset, as the sign-off does
     - equivalent
     - 6 s
   * - ``partition_release``
     - the partition's netlist with release 1.5's RTL
     - differs, as expected, at ``u_acc_ram0`` ``B_REN`` in frame 12, a read of a skipped sweep
     - 24 s
   * - ``partition_gates``
     - the partition's netlist with release 1.6's RTL whose two new gates (``u_core_gate`` and
       ``peak_pick``'s ``u_pick_gate``) pass the clock
     - undecided
     - 859 s
   * - ``partition_code_bus``
     - the partition's netlist with its code bus masked by ``code_valid``, with its own RTL
     - undecided
     - 371 s
   * - ``channel_ctrl``
     - with ``batch_empty`` held at 0
     - equivalent
     - under 1 s
   * - ``channel_ctrl_skip``
     - with ``batch_empty`` free
     - differs, as expected, at ``read_request`` in frame 9, a middle sweep with an empty batch
     - under 1 s
   * - ``channel_ctrl_rest``
     - every output but ``read_request`` and ``write_request``, ``batch_empty`` free
     - equivalent
     - under 1 s
   * - ``peak_path``
     - ``channel_ctrl`` and ``peak_pick`` together, block values and read values as inputs
     - undecided
     - 557 s
   * - ``top_self``
     - the top's netlist with release 1.6's RTL, from reset
     - equivalent
     - 23 s
   * - ``top_release``
     - the top's netlist with release 1.5's RTL
     - undecided
     - 664 s
   * - ``code_path``
     - ``code_server`` with both code RAMs
     - undecided
     - 450 s
   * - ``config_regs``
     -
     - equivalent
     - 44 s
   * - ``echo_out``
     - with the reference's x taken as any value (see below)
     - equivalent
     - 3 s
   * - ``peak_refine``
     -
     - equivalent
     - 2 s
   * - ``bus_repeater``
     - the west repeater, its code bus masked as above
     - equivalent
     - 1 s
   * - ``reset_sync``
     - the kit's OR cell in place of the OR
     - equivalent
     - under 1 s
   * - ``echo_out_fault``
     - planted fault: ``echo_out``'s enable without ``rec_push`` (review row P8)
     - differs at ``free_count[0]`` in frame 10, as it must
     - 2 s

``echo_out`` reads its 15-entry ring at pointer 15, past the end, in a state that the pointers
never reach. That read is x in the reference. The unit's own proof takes the x as free and passes,
so the netlist does not depend on it, and the proof against release 1.5 lets it take any value.
With the x free that proof was undecided.

What differs
------------

The skip of an empty middle sweep is the only intended change that the pins show. Release 1.5
reads and writes every accumulator word in such a sweep and adds zero, and release 1.6 leaves the
RAMs alone. ``partition_release`` finds exactly that first: its waves show the read's skip flag
(``skip_pipe[0]``) set at the differing pin. The checker stops at the first difference, so this
proof alone does not show that nothing else differs. Within ``channel_ctrl`` that is shown:
every other output is equivalent with ``batch_empty`` free, and all of them are with
``batch_empty`` held at 0. That the accumulators hold the same words after a skipped sweep is
outside a comparison at the pins. The spin's ``consecutive_closes`` run covers it with an empty
middle sweep between two full ones and peaks among lags 992 to 1,023, whose writes fall in the next
sweep, and the locked bench's workload run has empty middle sweeps in its stream.

What is undecided
-----------------

Every undecided proof stops for the same reason. A gated register keeps an old value that release
1.5 overwrites while the gate is closed, and that value is not read before the register is written
again. The checker finds no relation between the two designs' registers in such a state. For the
root gate this takes an argument on the tail count as well, which must outlast a sweep, its
pipeline and both records (138 cycles against 160).

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - gate
     - registers that hold old values
     - runs that cover it
   * - partition root gate (``partition_gates``)
     - ``acc_rmw``'s RAM pin, read and sum registers, which follow the readback address and the
       RAM output in release 1.5. The checker also pairs none of the latches of ``batch_slots``'
       own gates, which sit behind the root gate
     - the spin's ``gated_resets``, ``stopped_readback`` and ``final_frame``, and the locked
       bench's workload and registers runs (correlogram reads while stopped in the latter)
   * - ``peak_pick`` (``partition_gates``, ``peak_path``)
     - ``previous``, the records of the block before, which the first block of a sweep ignores
     - the spin's ``consecutive_closes``, and the locked bench's peaks, saturation and windows runs
   * - ``code_server`` (``top_release``, ``code_path``)
     - the code-length constants and the RAM pin registers
     - the spin's ``single_photons``, and the locked bench's workload run, whose code load is
       1,024 ``CODE`` writes while stopped, short_code and registers runs
   * - code bus doorway (``partition_code_bus``)
     - ``code_slot_q`` and the other bus registers against a masked bus, which matter only with
       ``code_valid_q``
     - every run that loads photons

At the top every changed unit but ``code_server`` is proved, and ``coruh_corr`` itself changes
only by the ``scan_en`` connections of the new gates. The partition's changes are proved apart from
its two gates: ``channel_ctrl`` as above, and ``peak_detect`` adds only the ``busy`` output that
``peak_pick``'s enable reads.

These are the proof's own weaknesses. A unit is proved as a netlist synthesized by itself, and the
step to the level goes through the level's own proof and the RTL's wiring, not through one proof
of the level against release 1.5. The bus masks rest on reading the partition's doorway. The
``peak_path`` wrapper takes block and read values as free inputs, which is more than the partition
feeds it, so a pass there would have been the stronger claim. The expected differences are checked
by their first point and one value in their waves.

Checks of release 1.6
=====================

Release 1.6's gates and skip change no function, so the locked bench must pass unchanged at RTL and
on both netlists of both levels, and it does in the sign-off's ``bench`` and ``gatesim`` checks.
The review of the gating (design review, rows P6 to P10) named cases that the locked bench does not
reach, and the spin's own bench (``p8lp/tb.patch``, ``make p8lp-bench``) has a run for each, checked
against the bench's reference model as every other run is:

======================= ======= ===================================================================
run                     row     what it does
======================= ======= ===================================================================
``stopped_readback``    P6, P2  a window that changes every channel's peaks, a stop, then
                                correlogram and peak reads while stopped
``single_photons``      P7      single photons on one channel, one at each sweep cycle in turn,
                                with closes where a lost slot clear would leave a photon stale;
                                counter totals and records against the model
``dropped_windows``     P8      records held back with ``echo_ready`` low until windows drop, then
                                ``WINDOWS_DROPPED`` read with ``READ_CLEARS`` off and on
``consecutive_closes``  P9      single-sweep windows back to back and a window followed by one,
                                with an empty middle sweep between full ones and peaks among lags
                                992 to 1,023, whose writes fall in the next sweep
``refused_access``      P10     a correlogram read and a ``CODE`` write while running, then
                                ``STATUS.ACCESS_ERROR`` read
``gated_resets``        \-      ``rst_n`` alone, ``reg_rst_n`` alone and both, each in mid-traffic
                                and released with the gates closed, from random starts 1 and 2
======================= ======= ===================================================================

``final_frame`` (``READ_CLEARS`` frames) covers P8's counters as well. ``make p8lp-gate-faults``
plants each faulty enable that a row describes in a copy of release 1.6's sources
(``tests/cases/gate_faults``, exact text replacement that must match once) and requires its run to
fail. ``make p8lp-bench-gates`` runs the same bench through the sign-off's gate-level check on
both levels' netlists, with the partition's netlist in all four places of the top's bench, and
through its coverage and mutant checks. The mutants are drawn over every module, so the
peak_shapes run plays the peaks run's programs as well. On release 1.7.1 the runs catch 27 of 30
and 15 of 20 in the partition and 28 of 30 and 15 of 20 at the top (run record "Sign-off misses of
release 1.7.1"). The partition's study configuration doubles the sign-off's time-outs, since
``wide_counters`` on its final netlist takes about 1,150 s of the 1,200 s limit.

Start 2 of ``gated_resets`` was chosen after the fact: of starts 2 to 8 it is the only one that
leaves the synchronized reset low from time zero, where every gate closed in reset shows at RTL.

What these runs cannot see: a stuck code-bus valid from a server enable without ``code_valid``,
because the partitions rewrite the same slot with the same beat, and the skip itself, which shows
only at the accumulator RAMs' pins. Section Equivalence of release 1.6 lists what the equivalence
checker leaves undecided and the runs that stand for it.

Core reset in a frame
=====================

Release 1.7 adds ``reset_frames``. It makes eight frames of ``CODE_RESTARTS`` as a frame reader
does, with 1 written to ``NO_CORE_RESET`` (0x000C) at every start. Each frame holds 32 code starts
and a change of ``RUN`` by a read and a write of ``CONTROL``, and ends 80 cycles later with a
clearing read and a read of ``NO_CORE_RESET``. In six frames ``rst_n`` is held low for five ``clk``
cycles during a stop or a start, placed from the pins after the ``reg_clk`` edge that samples the
write's ``reg_req`` high, after the master has seen its ``reg_ack``, or between the read and the
write. A frame without a reset must return exactly 32 with ``NO_CORE_RESET`` at 1, and one with a
reset must read it at 0. The run stands in a third design file, ``checks_resets.json``, which
``make p8lp-bench`` runs with either variant. It fails on release 1.6, which has no register at
0x000C, at its first frame, and passes on release 1.7. The check of the reset frames was seen to
fail on a copy of release 1.7 in which a ``CONTROL`` write also sets the register.

Core reset at a RAM write
=========================

Release 1.7 takes the reset off the flops that carry a RAM write's address, data and mask
(``p8lp/core_reset.patch``), so that a core reset that meets a write edge can only cut the write.
The reset net's skew decides which flops see the reset first, and neither a zero-delay RTL run nor
the locked bench, which stays at the pins, can place it between them. ``make p8lp-reset-writes``
therefore runs two unit testbenches on the release's RTL (``tests/reset_writes``). One holds
``code_server`` alone, with no photons, a code RAM model on each RAM port and the register-port
code request driven as ``config_regs`` drives it. The other holds ``acc_rmw`` alone, with a model of
its accumulator RAM and read-modify-writes to words of both banks. Both first write known words and
check them, and the ``code_server`` bench reads the head copy through a hierarchical reference.

For each reset case the bench holds the flops that keep their reset in release 1.7 with ``force``
in the cycle before the write edge: the RAM enables, write and read flops and ``request_pending``
in ``code_server``, and ``ram_write_enable`` in ``acc_rmw``. It then asserts ``rst_n`` 1 ns
before the edge, forces the held flops to their reset value after it and releases them, and keeps
``rst_n`` low for four more cycles. This stands for a reset that reaches the enables after the edge
and every other flop before it. In ``code_server`` this is done at the RAM's write edge and at the head copy's,
which is one edge earlier. Release 1.6 already clears the mask flops and ``access_write`` before
that edge, and its write then changes no bit, so each ``code_server`` case is run again with those
flops held as well. Afterwards no word of either code RAM, of the accumulator RAM or of the nine
copy groups may differ from its value before the case, except the access's own word, which may hold
its old or its new value. In ``code_server`` a register-port read after each reset must return
what the model holds.

The table gives the results of ``make p8lp-reset-writes`` at commit d729f80, with
``LP_RELEASE=1.6`` and without. Each run takes under a second.

================================= ================================= ============================
case                              release 1.6                       release 1.7
================================= ================================= ============================
``normal_writes``, ``rmw_normal`` pass                              pass
RAM 0 or 1 edge, enables late     pass, no bit written              pass, own word new
copy edge, enables late           pass, nothing written             pass, copy new, RAM word old
RAM 0 edge, write side late       fail, half of RAM 0 row 0 cleared pass, own word new
RAM 1 edge, write side late       fail, half of RAM 1 row 0 cleared pass, own word new
copy edge, write side late        fail, copy group 0 cleared        pass, copy new, RAM word old
``acc_rmw`` bank 1 row 37 edge    fail, bank 0 row 0 cleared        pass, own word new
``acc_rmw`` bank 0 row 90 edge    fail, bank 0 row 0 cleared        pass, own word new
================================= ================================= ============================

In release 1.7 a reset at the copy's edge leaves the new word in the head copy and the old one in
the RAM, because the RAM writes one edge later. The interface specification (section Conflicts and
order) has the register port complete a transfer that ``rst_n`` cut once the core leaves reset,
which writes both again, and these benches do not reach that far. They are RTL unit benches, in
which ``force`` stands for the skew. No gate-level run with the reset net's extracted delays was
made, so the order in which the routed reset tree reaches these flops is not checked.
