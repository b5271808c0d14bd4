=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. Each worked concrete cases through it and reported faults they could
show. A second reading of the plan added cases C1 to C3, and the changes that the specification
made to the plan were reviewed the same way (cases S1 to S5, and S6 to S13 from a review of the
specification itself). The change of the size parameter to five photons and the floorplan derived
from it were reviewed the same way (cases F1 to F9, where F4 to F9 are cases that were worked and
hold). The table gives each failing case,
its severity, the fix that the specification carries, and the testbench run or project check that
covers it. Run names are those of the testbench (Coruh-CORR verification plan).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Unipolar weights add about 16 per photon to every lag, so 16-bit accumulators saturate
       after about 4,096 photons, and an absolute threshold follows the ambient floor
     - serious
     - bipolar chips, weights -32 to 32, signed saturating accumulators, signed threshold
     - workload (background photons), peaks (negative threshold)
   * - R2
     - A peak at lag 0 whose missing left neighbour is taken equal to the centre gives d = -1/2,
       and lag 1023 can never be a local maximum
     - serious
     - the missing neighbour equals the existing one, so d = 0 and both ends can be maxima; the
       fine lag is signed
     - peaks (targets at lags 0 and 1023)
   * - R3
     - A close late in a sweep leaves photons of the closed window that are loaded into the next
       window's first batch
     - serious
     - window tags; at the start of the last sweep the closing window's queued photons turn stale
       and are dropped and counted
     - windows (photons right after a close)
   * - R4
     - A photon started in the last cycles of a sweep gets its two beats in different banks
     - serious
     - no photon starts after sweep cycle 127 - D
     - workload (photons offered in the last 8 cycles of sweeps)
   * - R5
     - Two closes in one sweep make one sweep the last of two windows
     - serious
     - the second window has no sweep and sends eight empty records right after the first
     - windows
   * - R6
     - Treating chips before the code start as off loses signal of far targets
     - serious
     - cyclic correlation, chip indices modulo L, wrapped segments
     - short_code, workload
   * - R7
     - P = 11 and 12 cannot be loaded in a sweep
     - serious
     - P limited to 4 to 10 by an elaboration assertion (derived in the specification, "Code-server
       budget and the size parameter")
     - ``make bench-sizes`` (P = 3 and 11 must fail elaboration)
   * - R8
     - A 100 um doorway cannot carry the partition's nets on Metal2 and Metal4
     - serious
     - south RAMs in the corners, a 230 um doorway; readback over the peak port
     - floorplan check (pin sides, doorway), partition placement and global route
   * - R9
     - Utilization was ambiguous between cells over free area and the sign-off figure
     - serious
     - the specification defines it, and a project script measures it
     - floorplan check
   * - R10
     - The TDC clock pin and 40 capture flops cannot share one leaf under a fanout limit of 8
     - serious
     - a small subtree of its own, skew held to 0.15 ns and measured
     - TDC skew script (after the clock tree)
   * - R11
     - The TDC ground had no connection, and a TopMetal2-only top grid cannot reach the spine
     - serious
     - VSS straps interleaved with VDD_TDC over the TDC; TopMetal1 straps in the spine, Metal5
       over the code RAMs
     - top power grid and its sign-off (grid, drop)
   * - R12
     - echo_ready held low lets new records mix with a stalled window
     - minor
     - a window is taken only with room for all eight records, else dropped whole and counted
     - backpressure
   * - R13
     - One target between two lags gives a second maximum nearby that goes out as rank 1
     - minor
     - a candidate within 6 lags of rank 0 never takes rank 1
     - peaks
   * - R14
     - A saturated plateau is reported at its right end with d = -1/2
     - minor
     - saturated flag, the run reported at its middle without a fit
     - peaks (saturated run)
   * - R15
     - Register-port and scan nets meet the code RAMs where Metal1 to Metal4 are blocked
     - minor
     - reserved TopMetal1 columns over the code RAMs in the plan. At eight photons the code RAMs
       sat 40 um west of the central channel instead. At five photons the pair ends at the
       channel's west edge, both channel mouths stay free for these nets, and the register-port
       pins reach 4 um beyond the channel
     - top floorplan check (pin sides), top routing (no router marker), global route without
       overflow at commit 6bc9c6d (run record "Closure at five photons")
   * - C1
     - At L = 260 almost every segment wraps, and a wrapped fetch in two parts takes six cycles.
       Four channels of five photons then need starts up to cycle 114 of the 120 allowed, which
       leaves no room for the stale drops of a window change, and at P = 8 only about five photons
       per channel would fit
     - serious
     - the code server keeps a register copy of chips 0 to 259; a wrapped segment reads only its tail
       from the RAMs, in three cycles like any other
     - short_code (full rate at L = 260)
   * - C2
     - A photon that arrives between two closes in one sweep belongs to a window without a sweep;
       it could be added to the next window or block its queue
     - serious
     - it turns stale when the loaded window moves past it, and is dropped and counted
     - windows (STALE_DROPS)
   * - C3
     - The near-range gate tests the code phase, not range, so a near reflector still builds a peak
       and can take a rank
     - serious
     - peak_pick ignores lags below min(4 NEAR_GATE, 1023)
     - peaks (NEAR_GATE with a near target)
   * - S1
     - With two-bit tags and two closes in a sweep, a photon two windows old cannot be told from
       one two windows ahead, so a stale photon could be held and loaded later
     - serious
     - three-bit tags, at most two closes a sweep, further closes ignored and counted
     - windows (third close)
   * - S2
     - The plan's keep-two rule depends on the order of candidates: a maximum replaced by a larger
       neighbour can push out an earlier separate target (80 at lag 4, 90 at 10 and 100 at 16
       leave only lag 16)
     - minor
     - rank 1 is the largest candidate more than six lags from rank 0, by position, ties to the
       lower position
     - peaks (maxima 4 and 7 lags apart)
   * - S3
     - A testbench cannot place closes relative to sweep boundaries when sweeps start at an
       unknown cycle after a register write
     - minor
     - the sweep timer runs from reset, and RUN starts the sweeps at its next boundary
     - latency (closes at sweep cycles 0 and 127)
   * - S4
     - A saturated run at lag 1023 fails the local-maximum test, since its right neighbour equals it
     - minor
     - saturated runs are candidates of their own, found at their end
     - peaks (saturated run)
   * - S5
     - Clearing RUN while a last sweep is pending would lose a closed window's records
     - minor
     - the sweeps stop only at the end of a sweep that no last sweep follows
     - runstop
   * - S6
     - A batch loaded during the last sweep before a stop is swept in the first sweep after a restart, which must have an empty batch
     - serious
     - the partition keeps its loading bank empty while no sweep runs
     - runstop (restart after a stop with photons queued)
   * - S7
     - A correlogram read just after RUNNING falls meets partitions that are still finishing the last sweep a few register stages behind the top, and blocks their peak records
     - serious
     - RUNNING stays high for 24 cycles after the last sweep; access is refused while RUN or RUNNING is 1
     - registers (access in the tail), runstop
   * - S8
     - The near-range photon gate drops a code-phase-dependent set of chips, which leaves a lag-dependent bias of about 0.35 per background photon at one sigma (L = 1023, NEAR_GATE = 100); tying the lag floor to it forces that bias on every user of the floor
     - serious
     - own register PEAK_MIN_LAG for the lag floor; the specification advises NEAR_GATE = 0 for gapless codes
     - peaks (PEAK_MIN_LAG with NEAR_GATE = 0), registers
   * - S9
     - A read acknowledged by the core just before rst_n asserts reaches the reg_clk side while the core is in reset and returns cleared data
     - serious
     - rst_n also resets the reg_clk side's acknowledge through a reset synchronizer of its own
     - resets (reg_ack falls as soon as rst_n asserts)
   * - S10
     - A saturated run counts from its end, so a maximum more than six lags before the end of a long run on its rising flank can take rank 1
     - minor
     - not changed: the record of such a rank 0 is flagged saturated, and the specification states the case
     - open; listed in the specification
   * - S11
     - With two closes in one sweep the bank of window X + 2 equals that of X, so a stop during X + 2 loses the correlogram of X
     - minor
     - the bank changes once for every window that has a sweep; STATUS.LAST_BANK tells it
     - registers (stop after an empty window)
   * - S12
     - Stale heads are dropped at one a cycle, which delays the first starts of a window; at P = 10 the last start can pass cycle 120
     - minor
     - not changed for P = 5 (last start at 73 at worst, 109 at P = 8); the specification qualifies the rate of P = 10
     - workload (window changes under load)
   * - S13
     - With NEAR_GATE of 256 or more the derived lag floor capped at 1023 still admitted lag 1023
     - minor
     - PEAK_MIN_LAG runs to 1024, which admits no lag
     - peaks (PEAK_MIN_LAG = 1024)
   * - F1
     - The spine's free area of 1,675,200 um2 leaves out the 10 um halos that the rows keep along
       the spine edge of every partition (4 x 1,659.84 x 10 = 66,394 um2), although the utilization
       that the specification defines subtracts every block's halo. The utilization measure counts
       1,612,075 um2 free on the same outline (run record "Closure at five photons"), so at the
       planned growth of 18% the top's 604,019 um2 fill 44.2%, not 43%. The routed top of release
       1.0 (commit 2109335) reads 43.3% only because it grew by 15.6%. The free area also counts
       the no-cell gaps beside the code RAMs (about 18,200 um2 beyond the halos) and the channels
       that are kept for buffers (32,800 um2). Without them the spine is about 46% full
     - minor
     - fixed in the specification (section Top outline and spine): free area as the utilization
       measure counts it, 44%, and about 46% without the gaps and channels
     - utilization line of every stage in ``make coruh_corr``, run record "Closure at five
       photons"
   * - F2
     - The specification gives 238 um for the strip between the code RAMs' halos. Its own outline
       gives 573.4 - 2 x 30 - 2 x 118.78 - 2 x 10 = 255.8 um, and the floorplan script places
       code_ram1 at y = 876.96 um and code_ram0 at 1,270.08 um, which leaves 254.3 um between the
       halos, with gaps of 30.2 and 32.4 um to the partitions after the rows round. The strip holds
       the server and is where the top congests, so the figure is one that later rework starts from
     - minor
     - fixed in the specification (section Top outline and spine): 254 um and gaps of 30.2 and
       32.4 um
     - no check measures it. Read from the top floorplan DEF of ``make coruh_corr``
   * - F3
     - The specification places the register-port pins over the central channel only. The floorplan
       script spreads the 85 pins from 4 um west to 4 um east of the channel, 1,676.16 to
       1,723.68 um in the top floorplan DEF against a channel from 1,680.00 to 1,719.84 um, so 14
       pins stand over the north partitions, in the 18.9 um die margin above them. Pins beyond the
       channel caused the last overflow of the top's global route (run record "Closure at five
       photons", try 13), so the text and the layout must agree
     - minor
     - fixed in the specification (section Top outline and spine): the 48 um row is stated. The
       pin-row rule keeps two tracks between a layer's own pins, 0.96 um a pin on each layer, so
       85 pins need 40.3 um and do not fit over the 39.84 um channel alone
     - ``make top-checks`` (pin sides only), global route in ``make coruh_corr``
   * - F4
     - Code-server budget worked and holds. With D = 7, ``12P <= 130 - D`` gives P up to 10. The
       last start of a full sweep is at cycle 3(4P - 1) = 57 at P = 5. The stale heads drop from
       the sweep boundary at one a cycle, so after 16 of them the last start is at 73 (109 at
       P = 8, 133 at P = 10 against 120). In the RTL a pop at cycle 120 sends its second beat at
       cycle 129, five cycles before the sweep control leaves at cycle 6 of the next sweep
       (cycle 134), as case A6 works it for release 1.1
     - none
     - none needed
     - workload, ``make bench-sizes``
   * - F5
     - Short code worked and holds. At L = 260 every segment with B of 1 or more wraps (259 of
       260), and its head needs chips 0 to B - 1, at most chip 258, which the register copy of
       chips 0 to 259 holds. Every photon takes three cycles, so the 60-cycle load at P = 5 stands
     - none
     - none needed
     - short_code
   * - F6
     - Latency and rate worked and hold. The latency steps add to 2 + 127 + 128 + 8 + 4 + 40 + 10 =
       319 of 384 cycles, and a second close one cycle later sends its eight records about 8 cycles
       after. The rate is 5 / (128 x 7.5 ns) = 5.208 Mcounts/s against the limit of 5.2, a margin
       of 0.16% (one photon in about 625), so any loss inside the measured interval fails the goal
     - none
     - none needed
     - latency, workload
   * - F7
     - Partition outline worked and holds. 434,895 x 1.12 = 487,082 um2, over 0.52 that is
       936,697 um2, and the four RAMs with halos on their two inner sides take 4 x 712.83 x 146.97
       = 419,058 um2. The core is then 818.7 um tall, 217 rows or 820.26 um, and the die 1,659.84 x
       827.82 um. The north RAMs snap 2.89 um below the core's top edge, where no row fits, so the
       measure counts 935,062 um2 free and reads 52.2% at a growth of 12.2% (partition closure at
       commit f5ffad7, run record "Closure at five photons", and the same in release 1.0)
     - none
     - none needed
     - ``make check-floorplan``, run record "Closure at five photons"
   * - F8
     - Top outline worked and holds. The core of 2 x 1,659.84 + 40 um rounds up to 7,000 sites
       (3,360.00 um), and with two margins of 42 sites the die is 3,400.32 um wide. Its height of
       3,400.32 / 1.5 = 2,266.88 um rounds up to 590 rows and two margins of five rows, 2,268.00 um
       (1.4993:1, 7,711,925.8 um2 within the goal). The east partitions snap down to x =
       1,719.84 um, so the central channel is 39.84 um wide, and the spine is 574.56 um once the
       rows round
     - none
     - none needed
     - ``make top-checks``, die-area goal of the top's sign-off configuration
   * - F9
     - Doorway worked and holds. The partition has 256 ports, and the floorplan script places them
       from 720.96 to 938.88 um, 217.9 um at 0.85 um a pin (1.70 um on each of Metal2 and Metal4),
       a little more than the 214 um that the specification gives. The doorway pins of the west
       partitions lie over code_ram0 or code_ram1 for their east 64 um, as the specification states
     - none
     - none needed
     - ``make check-floorplan``, partition global route in ``make corr_channel``

Checked and found consistent: the chips one photon needs (258 from ``c - 257 + f[4]``), three
word-pair reads per photon, the accumulator read path (5.4 ns of 7.5 ns at the slow corner), the TDC
capture budget, the fit and its sign, the range conversion and the split of the IR-drop budget. The
latency, about 319 of 384 cycles then, is 333 for one close and 342 for the second of two closes in
one sweep at release 1.1 (case A1).

Release 1.1 area recovery
=========================

The release 1.1 changes to the code server, ``peak_refine`` and ``echo_out`` were reviewed the
same way, from the requirements and the two specifications alone. A1 to A5 are faults, and A6 to A9
are cases that were worked and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The latency section takes one close in the first cycle of a sweep as the worst case. A
       second close in the next cycle gives the empty window X + 1, whose records follow those of
       X. The specification refines the records of every taken window at one every six cycles,
       and the empty window is taken like any other, so its last record is pushed 48 cycles after
       that of X. That gives 341 - 1 + 48 = 388 of 384 cycles on the table's figures (380 on
       those of A2). The busy time of about 66 cycles given for a window with an empty window
       after it contradicts this (55 + 48 = 103) and implies empty records at about one a cycle,
       which gives about 351
     - serious
     - the RTL already builds the records of an empty window at one a cycle without the divider
       and the multiplier, the last one pushed 10 cycles after that of X. The specification
       (section Latency) now says so and names the second of two closes in sweep cycles 0 and 1
       as the worst case, 333 - 1 + 10 = 342 of 384 cycles. A window with no peak found is
       refined like any other and stays at 333
     - ``make refine-timing`` (55 cycles from the take to the last push, the empty window's
       records one a cycle and its last push 10 cycles later), and the derivation in the
       specification. The latency run times one close only (333 at commit 7c7b116)
   * - A2
     - The latency table leaves out that the partitions sweep behind the top. The sweep control
       leaves in sweep cycle 6 and passes the repeater stage and the doorway register, so a
       partition's last sweep ends about 8 cycles after the top's. The table also counts 63
       cycles for the refinement, where the section Refinement and range gives 55 from the take
       to the last push, and 10 for eight records through ``echo_out``, although the records
       leave one every six cycles while the window is refined and only the last one's passage of
       about 2 cycles adds. The terms then give about 2 + 127 + 128 + 8 + 8 + 3 + 55 + 2 = 333
       cycles, not 341
     - minor
     - the table is taken from the RTL: 1 + 128 + 128 + 7 (partitions behind the top) + 11
       (accumulator, peak_pick and the peak port) + 55 (take to the last push) + 3 (the last
       record through ``echo_out``) = 333 cycles
     - latency (333 at commit 7c7b116), ``make refine-timing`` (the 55)
   * - A3
     - A window is now refined over about 55 cycles, and ``RANGE_OFFSET`` is added record by
       record in the last step, record *r* about 6r + 13 cycles after the take. A write that
       reaches the core about 28 cycles after a take gives records 0 to 2 of that window the old
       offset and records 3 to 7 the new one. The interface specification (section Conflicts and
       order) says that a window in refinement at the write may use either value, which reads as
       one value for the whole window
     - minor
     - ``peak_refine`` samples the offset once at the take, and the interface specification
       (section Conflicts and order) says that a window uses the value held at its take. Top
       synthesis 17,461 -> 17,589 cells
     - ``make refine-timing`` (offset written 20 cycles after the take), which fails on a copy
       that adds the offset record by record
   * - A4
     - The cycle in which an empty window that follows is judged is not given. With
       ``echo_ready`` low and the eight records of window X - 1 held, X is taken with its eight
       records counted, which fills ``echo_out``. Judged in the same cycle, the empty window
       X + 1 is dropped. If ``echo_ready`` then rises for ten cycles and X + 1 is judged when its
       records are due, about 55 cycles later, it finds room and is sent. The records and
       ``WINDOWS_DROPPED`` differ. The two-slot argument of section Echo records holds at either
       time, because a take needs at most eight counted records, but its premise that the window
       before was pushed whole holds only at the later one
     - minor
     - the specification (section Echo records) gives what the RTL does: the empty window is
       judged in the cycle after the last record of the window before it was pushed, counting all
       eight, or in the cycle after that window was dropped. In the case above X + 1 is sent
     - ``make refine-timing`` (``echo_ready`` high for ten cycles inside the refinement sends the
       empty window, held low drops it). The backpressure run covers neither
   * - A5
     - The server's copy of chips 0 to 259 has no reset, like the code RAM, but unlike the RAM it
       is in the scan chains. After a scan shift that follows the code download, the RAM still
       holds the code and the ``CODE`` registers read it back, while the copy holds shifted data.
       A run at L = 260 then takes the head of every segment but the one at B = 0 from that data,
       and no register shows it
     - minor
     - the specification (section Scan and clock gating) and the integration notes (section Scan
       chains) state that the code must be written again after a scan shift, at least ``CODE``
       0x1000 to 0x1008, because only those writes rewrite the copy
     - none (no test shifts the chains and then runs a wrapped code)
   * - A6
     - Code-server budget worked and holds. A photon taken in cycle *s* reads in *s* + 3 to
       *s* + 5, passes the aligner in *s* + 6 to *s* + 8 and sends its second beat by *s* + 9. At
       P = 5 the last start is 57 (73 after 16 stale drops), at P = 10 it is 117, and
       ``12P <= 130 - D`` with D = 7 gives 120 <= 123, while P = 11 would need 129. A start at
       ``LAST_START`` = 120 sends its second beat in cycle 129, five cycles before the next sweep
       control leaves in cycle 134, and the earliest beat of a sweep (cycle 7) follows its sweep
       control (cycle 6). Starts up to cycle 124 would still land, so the rule is four cycles
       conservative
     - none
     - none needed
     - workload, the specification's derivation (section Code-server budget and the size
       parameter)
   * - A7
     - Alignment worked and holds. At L = 260, B = 0 does not wrap (words 0 to 5, o = 0), and
       B = 259 (t = 1) sends chip 259 and copy chips 0 to 128 in beat 0 and copy chips 129 to 258
       in beat 1. At L = 261, B = 1 ends on chip 260 without a wrap, B = 131 (t = 130) fills beat
       1 with one head pass at shift 130, and B = 132 (t = 129) takes the third plan. At L = 320,
       B = 63 (t = 257) reaches input bit 194 in its tail pass and takes copy chips 0 to 2 from bit
       127 at shift 3. A check of the pass table against ``seg`` at every B for L = 260 to 699,
       1,023 and 32,767 found no mismatch (it is not kept in the repository)
     - none
     - none needed
     - short_code
   * - A8
     - Echo backpressure worked and holds. With ``echo_ready`` held low, the first window is taken
       into an empty queue, the next one, 128 or more cycles later, finds eight places and is
       taken, and the third is dropped. A take needs at most eight counted records and the window
       before it holds eight, so at most two windows ever have records in ``echo_out``, and a
       window-number slot is reused only after the records of its old window have all left. The
       entry of 1 + 1 + 16 + 26 bits gives the 44 bits stated
     - none
     - none needed
     - backpressure
   * - A9
     - Rate and refinement worked and hold. Four channels of five photons at three cycles take 60
       of 128 cycles at every code length, so the rate stays 5 / (128 x 7.5 ns) = 5.208 Mcounts/s.
       1125 is 100211 in base 4, the example's product runs 10,280, 43,690, 179,900, 722,170 and
       2,891,250, and 2,891,250 / 256 gives 11,293. Five restoring steps give floor(32x / y) for
       every x < y, and the largest fine lag, 65,504, needs a 27-bit product and gives 287,859 mm
       before the offset. With an empty window after it, a window keeps ``peak_refine`` busy for
       at most 65 cycles from its take (55 + 10 in ``make refine-timing``), and the next window's
       peak records come 128 or more cycles later
     - none
     - none needed
     - workload, peaks

ECO 1 (counter clears)
======================

Release 1.2 adds a clear to the event counters by ECO 1, a functional ECO on the top of release 1.1
that leaves the partition as it is. B1 is the fault of release 1.1 that the ECO fixes. The changed
specification was then reviewed from the requirements and the two specifications alone, by a
reader who had no part in it. B2 to B7 are the faults found, and B8 the cases worked that hold.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A channel offered 20 Mcounts/s accepts 5.208 Mcounts/s and drops the other 14.79 million
       photons a second at its full queue, so ``QUEUE_DROPS`` stops at 65,535 after
       65,535 / 14.79 million = 4.43 ms. ``NEAR_DROPS`` fills as fast under strong near-range
       light. The only clear is ``rst_n``, which also ends the open window and the sweeps.
       Software can then tell that photons were dropped since the reset, but not how many in a
       frame
     - serious
     - a write clears each counter (ECO 1, release 1.2), as the interface specification (sections
       Registers and Conflicts and order) now says
     - counter_clear and registers runs of the ECO 1 testbench (each counter cleared in
       mid-traffic and counting on from 0, a clear that meets an increment, a clear in the first
       register access after each reset)
   * - B2
     - A clear of ``CODE_RESTARTS`` is pending through ``rst_n``. The core leaves reset, a
       code-start strobe off the wrap counts 1, and the write is performed a few cycles later and
       clears it again. The row said the counter then holds the events since the reset ended (1),
       the specification's reset section that it holds none (0), and neither said that a write
       already performed before the reset is performed again
     - minor
     - the row now says that the write is performed a few core cycles after the core leaves reset,
       again if it had been performed before, and that the counter holds the events from that
       cycle on
     - counter_clear run (a clear held pending through ``rst_n`` with a code start every cycle)
   * - B3
     - ``reg_rst_n`` cuts a write to ``QUEUE_DROPS[2]`` just after the core's synchronizer has
       caught the request, and the master at once drives another address. If the ``reg_clk`` side
       let its address follow the pins, the core would perform the cut request two cycles later
       with a mix of old and new address bits and could clear another counter or write
       ``PEAK_THRESHOLD``. The specification did not say what the port holds
     - serious
     - the register port section now says that the port loads the address, data and direction
       into registers of its own when it passes a request to the core, and that ``reg_rst_n``
       keeps them. The port of release 1.1 is built so, and the ECO leaves it as it is
     - counter_clear run (``reg_rst_n`` at each ``reg_clk`` cycle of a clearing write, at three
       phases of ``reg_clk``, with the address, data and direction changed at the reset: no other
       register may change). A held request reset to address 0 would read ``ID`` and leave no
       trace at the pins, so that the held registers have no reset rests on reading
       ``reg_port``
   * - B4
     - ``reg_rst_n`` during a write to ``STALE_DROPS[1]`` with ``reg_req`` held: by the row above it
       the request is performed as a new one after the reset, so the counter is cleared for
       certain. The row said that it may or may not have been cleared, which a testbench could not
       fail
     - minor
     - the row is split: with ``reg_req`` still high the counter is cleared, once or twice, and
       counts from the last clear; with ``reg_req`` low it may or may not have been cleared and no
       other register changes
     - counter_clear run (``reg_rst_n`` at each cycle of a clearing write, request held and
       dropped)
   * - B5
     - ``rst_n`` and ``reg_rst_n`` overlap during a clear of ``NEAR_DROPS[0]``. One row said the
       transfer completes after the core leaves reset, the other that it is abandoned, and
       neither covered ``reg_rst_n`` ending first while the core is still in reset
     - minor
     - a row for both resets: the transfer is abandoned, every counter is 0 from ``rst_n``, and a
       request still high once both have ended is performed once, after the core leaves reset
     - counter_clear run (a clear in the first access after both resets, and both resets during a
       clearing write)
   * - B6
     - The outcome of a clear that meets an event was given only in internal core cycles, which a
       test at the pins can't reach. The clear lands two to three core cycles after the request
       reaches the core, so an event in a window of about three ``reg_clk`` cycles can fall on
       either side. ``PHOTONS_LOADED`` counted photons loaded into a batch slot, some cycles
       after the take that the code server counts
     - minor
     - the registers section bounds the clear's cycle by the ``reg_clk`` edge that samples
       ``reg_req`` high and the rise of ``reg_ack``, and says an event in that window may count
       on either side. ``PHOTONS_LOADED`` counts photons taken into a batch slot, at the take
     - counter_clear run (it finds the access's cycle for each scanned counter by moving the event,
       then clears one cycle before, in and after it and expects 0, 1 and 1, and places every
       event of the traffic before or after its clear)
   * - B7
     - Frame counting with a clear at the frame's start and a read at its end leaves the events
       between a read and the next clear in no frame: about 12 ``reg_clk`` cycles, or 32 core
       cycles, a boundary, in which a counter that counts every cycle gains up to 32 events. Nineteen
       counters read and cleared one after another start their frames up to about 1,200 core
       cycles apart
     - minor
     - stated in the registers section. An atomic copy and clear of every counter would need a
       shadow register for each of the 368 counter bits, which is more than this late change
       should carry, so the gap stays
     - none needed (a statement of the specification)
   * - B8
     - Worked and hold: a clear that meets an event gives 0 or 1 and loses nothing; a counter
       stopped at 65,535 is cleared like any other; ``PHOTONS_LOADED`` at its wrap gives 0 and with
       a clear 1, and a 32-bit read is taken in one cycle; ``rst_n`` with a clear held restarts the
       request's synchronizer, so the clear is performed once after the reset; a ``reg_rst_n`` of
       four ``reg_clk`` cycles lets the core see the request fall before the next one; a write
       whose ``reg_ack`` has fallen before ``rst_n`` is not performed again, and one whose
       ``reg_ack`` is still high as ``rst_n`` asserts is performed again after the reset
       (interface specification, section Conflicts and order); reads never change a count; the
       addresses 0x0007 to 0x0009 and 0x0014 to 0x0023 overlap no register; a counter write while
       running sets no ``ACCESS_ERROR``; every counter and its event source sit at the top, so the
       partition does not change
     - none
     - none needed
     - counter_clear and registers runs

Speed grade 8
=============

Speed grade 8 builds release 1.2's function at eight photons a sweep, with both outlines derived
again (specification, section Speed grade 8). G1 is the case that made release 1.2's outline rules
fail at that size. The changed specification goes to the same review as the plan, and the cases
found there follow G1 in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.2's outline rules do not carry over to eight photons. The routed partition at eight
       photons needs about 641,800 um2 of cells (641,759 um2 in partition sign-off 3, commit
       9a71199), so at 52% and release 1.2's core width of 1,656 um its core is
       (641,759 / 0.52 + 419,062) / 1,656 = 998 um tall, 265 rows, and its die 1,009.26 um. A
       1.5:1 die 3,400.32 um wide is 2,266.88 um tall and leaves 2,266.88 - 37.80 - 2 x 1,009.26
       = 211 um for the spine, less than the two stacked code RAMs alone (2 x 118.78 = 237.6 um)
       without their halos, gaps and the strip between them. Keeping release 1.2's 573 um spine
       instead makes the die 2,630.88 um tall, 1.29:1
     - serious
     - the spine keeps its 573.4 um and the 254 um strip between the code RAMs' halos, and the
       partitions widen through a doorway of about 400 um until the die is 1.5:1. The floorplan
       solves for it (396.0 um, partition 1,805.76 x 926.10 um, die 3,692.16 x 2,464.56 um,
       1.498:1, at commit 693331b, and with the spare cells 401.8 um, 1,811.52 x 929.88 um and
       3,703.68 x 2,472.12 um, 1.4982:1, in the flow build of commit 9de8ccb)
     - the floorplan check (``make top-floorplan`` on the grade's layout) and the global route at
       three placer seeds for the partition and five for the top (``make p8-seeds``), 0 tracks
       over at every seed in the flow build of commit 9de8ccb (run record "Speed grade 8")
   * - G2
     - The specification's rule after a scan shift (section Scan and clock gating) names the first
       nine ``CODE`` registers and nothing else. A shift leaves every flop with shifted data,
       ``CONTROL.RUN`` and the ``reg_clk`` side of the register port included. With ``RUN``
       shifted to 1 the rewrites of 0x1000 to 0x1008 are refused as accesses while running, so
       the code server's copy keeps the shifted chips. After ``rst_n`` alone, a write that the
       shifted ``reg_clk`` side holds pending (to 0x1234, say, which is code word 282) is carried
       out after the reset with shifted data, so a code longer than 18,048 chips is damaged and
       the rule still reads as met. The other settings registers are not named either
     - minor
     - the specification gives the exit sequence: ``scan_en`` low, both resets together for at
       least their minimum lengths with ``reg_req`` low (which abandons any shifted transfer),
       every settings register and the code written again, ``RUN`` set last
     - the ``scan_reset`` run of the testbench covers the resets as ``scan_en`` falls; no run
       rewrites the code after a shift, which stays open
   * - G3
     - The interface specification describes the five-slot partition only: it names
       ``corr_channel`` and gives ``code_slot`` as 0 to P - 1 with P = 5. At P = 8 the grade's
       partition takes slots 5 to 7, which a port monitor written from the interface
       specification would flag or never drive
     - minor
     - the interface specification gives the size and the partition's module name of each build
       (5 and ``corr_channel`` for release 1.2, 8 and ``corr_channel_p8`` for the grade)
     - the grade's workload run loads eight photons a sweep into every channel (8.333 Mcounts/s),
       so slots 5 to 7 are driven and checked against the model
   * - G4
     - With the doorway pins spread over the whole 396 um doorway (1.43 um a pin), the reset pin
       of the east partitions lies 290 um further east than in release 1.2 (local x 1,071.8
       against 927.6 um), the west partitions' peak port 107 to 143 um further east and the last
       code-bus pin of the east partitions 82 um further from the code RAMs. The budget table
       named only the west code bus
     - minor
     - the doorway pins keep release 1.2's row of 217.9 um from the doorway's west end
       (``CHANNEL_PIN_SPAN``), so every pin has its release 1.2 place in the partition and the
       west doorways end clear of the code RAMs
     - the grade's port-budget check on the routed top (``make p8-checks``)
   * - G5
     - The section Echo records argues that the records held in ``echo_out`` all belong to the
       window just before the one being judged. With ``echo_ready`` low, windows A and B are
       taken and C is dropped; once A's records have left, D is judged with B's eight records
       held, while the window before D is C. The conclusion holds, the reason as written does
       not
     - minor
     - the held records are those of the last window taken
     - the ``backpressure`` run (windows dropped between windows taken)
   * - G6
     - Small figures of the section Speed grade 8: the top's own power is 124.6 - 4 x 25.5 =
       22.6 mW, not 22.7; the drop factor is 0.925 x 1.179 = 1.090, not 1.085; the code bus
       begins at 720.8 um; the placed spine is 574.56 um where 573.4 um is asked for
     - minor
     - corrected in the section
     - none needed

ECO 2 (counter reads that clear)
================================

ECO 2 adds ``CONTROL.READ_CLEARS`` to release 1.3, with which a read of an event counter also
clears it, and so closes the frame gap of B7. It is a metal-only change on release 1.3's routed top,
made with the spare cells that the top already holds (specification, section ECO 2). E1 to E5 are
the cases that designing the change met. Rows E6 to E19 come from a fresh review of the changed
specification by a reviewer who read only the requirements and the two specifications. The cases
of that review that hold follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With ``READ_CLEARS`` at 1, ``reg_rst_n`` asserts after the core has performed a read of
       ``QUEUE_DROPS[2]``, which returned the count and cleared it, but before ``reg_ack`` rises, so
       the transfer is abandoned. With ``reg_req`` still high the read is performed again and returns
       only the photons dropped since the first, and with ``reg_req`` low nothing returns. Either way
       the frame's count is lost. A write clear can be repeated without harm, a clearing read cannot
     - serious
     - the interface specification (sections Registers and Conflicts and order) states the loss, and
       that software discards the frame in which any register-port reset came
     - part ``read_clear_port_reset`` of the ECO 2 testbench's ``read_clears`` run (``reg_rst_n``
       in each cycle of a clearing read, with ``reg_req`` held and dropped, against the stated
       outcome)
   * - E2
     - A read term added at each counter's own clear takes about 46 gates across ``config_regs``.
       The top's spare groups leave the repeater regions and the corridor empty (columns 3 to 5, 14
       and 15, and 10 of the 175 um grid, page "Spare groups, speed grade 8"), so east of the groups
       of column 13, which end at about x 2,400 um, there is none for about 470 um, where much of
       ``config_regs`` stands. Release 1.3 was also synthesized from ECO 1's patched RTL, so the
       decoder nets that ECO 1 added to release 1.1 need not exist in it
     - serious
     - the change cuts in at the write strobe that the counters share, so it needs 12 gates and one
       flop from three groups (``spare_x12_y07``, ``spare_x13_y07`` and ``spare_x13_y06``) within
       about 200 um of the strobe, two of the gates copied buffers for the far counter loads. The
       specification (section ECO 2) gives the trace of the routed netlist and the count by kind
     - the ECO's cut table ("ECO 2 cells", generated from the routed netlist), equivalence of the
       ECO's netlist with the patched RTL, and ``cells_added`` = 0 in the frozen check
   * - E3
     - The top's clock tree was built with clusters of 8, and the kit's fanout limit of 8 holds on
       clock nets too, so many leaves are full. Some leaves hang behind clock gates that open only
       on code writes. The ``READ_CLEARS`` flop on a full leaf breaks the limit, and on such a gated
       leaf it misses every ``CONTROL`` write
     - serious
     - the spare flop takes a named leaf with at most seven sinks that is open whenever ``CONTROL``
       is written, an ungated leaf. The ECO script shows it by walking from the leaf to the root,
       which fails on a clock gate, and reports the fast-corner hold of the leaf's other sinks. The
       flop is outside the scan chains, an exception that the specification states (sections Scan
       and clock gating and ECO 2)
     - the ECO stage log and run record "ECO 2"; the frozen check's ``clock_tree`` with the spare
       flop under ``except``
   * - E4
     - ECO 1's sign-off configuration leaves the base layers out of its frozen table, because its
       script removed the fill and placed it again, and its goals allow new cells. Taken over for a
       metal-only change it would let an added or resized cell, or fill placed anew, pass
     - minor
     - the frozen table keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and
       ``base_layers``, and ``clock_tree`` with the spare flop under ``except`` and its reason. The
       ECO leaves the fill in place. Goals of 0 on ``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved``
     - ``signoff/coruh_corr_p8_eco2.toml`` and its sign-off run
   * - E5
     - ``READ_CLEARS`` shares ``CONTROL`` with ``RUN``. Software that sets ``READ_CLEARS`` and later
       stops or starts the sweeps with a write of ``RUN`` alone turns counter reads that clear off
       without noticing, and a write of bit 1 alone stops the sweeps
     - minor
     - the fields are written together by a read-modify-write (interface specification, section
       Registers). A write of ``RUN`` alone with bit 1 at 0 also clears ``READ_CLEARS``, so software
       that writes only ``RUN`` keeps release 1.3's behavior
     - part ``control_fields`` of the ``read_clears`` run (``RUN`` written alone with
       ``READ_CLEARS`` set: ``READ_CLEARS`` reads back 0 and counter reads no longer clear)
   * - E6
     - ``READ_CLEARS`` is a working flop outside every scan chain, so scan can neither load nor
       observe it. The faults of the read term (the inputs of its nor2 and and2, the a21oi's A
       inputs) can't be tested by scan patterns, and after a shift the flop's value is unknown
       during capture, so a captured read at a counter address may clear the counter or not. The
       requirements ask for full scan
     - serious
     - the specification (sections Scan and clock gating and ECO 2) states the exception of row E3
       as a point of full scan that ECO 2 does not meet. It gives the flop's treatment for pattern
       generation, a non-scan cell whose value is unknown after shift and 0 after ``rst_n``, and
       the faults that scan can't reach
     - the scan shift run on the ECO's layout (``make eco2-checks``, 8 chains of 3,983 to 4,076
       flops, 256 bits each out as shifted in, the chains unchanged) and the stated exception.
       Open for release 1.4, and listed so in the README. Closed for the new base of release 1.5,
       whose flop is scanned (section New base of speed grade 8)
   * - E7
     - With ``READ_CLEARS`` at 1, ``reg_rst_n`` cuts a read of ``QUEUE_DROPS[2]`` and ``reg_req``
       is low when the reset ends. Discarding the frame is not enough: the read may or may not
       have been performed, so the next read of that counter returns frame N + 1 alone or frames
       N and N + 1 together
     - minor
     - after any ``reg_rst_n`` software makes one clearing read of the counter that it was reading
       (or of all 19) and throws the value away, and that counter's clean frame starts at that
       read. Only the counter being read at the reset is affected (interface specification,
       section Counter reads that clear)
     - part ``read_clear_port_reset`` of the ``read_clears`` run, with the recovery read after
       each reset
   * - E8
     - ``rst_n`` clears ``READ_CLEARS`` with the counters, and nothing shows it to a frame reader
       that reads only counters. Its reads then clear nothing, and every later frame returns all
       the events since the reset
     - minor
     - ``NO_CORE_RESET`` (0x000C, release 1.7), set by software before the settings and the frame
       start and cleared only by ``rst_n``. Software reads it after each frame's counter reads, and
       0 there shows a core reset (or a scan shift) since it was set. Software then
       discards the frame and repeats the start. ``READ_CLEARS`` at 0 is no sure sign, because a
       ``CONTROL`` write held by the port through ``rst_n``, or computed from a read made before
       it, sets it again. Releases 1.4 to 1.6 have only that sign
     - part ``read_clear_port_reset`` of the ``read_clears`` run and the ``scan_reset`` run
       (``READ_CLEARS`` set first, ``CONTROL`` reads 0 after ``rst_n``; the resets run never sets
       it). For ``NO_CORE_RESET``, the ``reset_frames`` run of the spin's bench (six frames cut by
       ``rst_n`` at a ``RUN`` change, two without)
   * - E9
     - Software can't tell an ECO 2 part from release 1.3, since ``ID`` is the same in both
     - minor
     - a detection rule. Software writes bit 1 of ``CONTROL`` while stopped and reads it back, and
       0 means no ECO 2 (the bit is unused and reads 0 in release 1.3)
     - registers runs (release 1.3's case writes 0xFFFFFFFE to ``CONTROL`` and reads bit 1 as 0,
       and fails on ECO 2's RTL; ECO 2's own case reads it back as written)
   * - E10
     - "Software written for release 1.3 keeps its behavior" is too broad. A driver of release 1.3
       that wrote 0x3 or 0xFFFFFFFF to ``CONTROL`` was legal, and on an ECO 2 part it sets
       ``READ_CLEARS``
     - minor
     - the statement now reads "software that writes bit 1 of ``CONTROL`` as 0"
     - none needed (a statement of the specification); part ``control_fields`` of the
       ``read_clears`` run checks that a write with bit 1 at 0 clears ``READ_CLEARS``
   * - E11
     - Any other reader of the counter addresses (a register dump, a debug poll, a bridge that
       retries a read or reads ahead) clears the counters and takes their counts away from the
       frame reader
     - minor
     - while ``READ_CLEARS`` is 1 only the frame reader reads the counter addresses, dumps skip
       them, and the port sees no retry or read-ahead
     - part ``read_clear_addresses`` of the ``read_clears`` run (every address one bit away from a
       counter, 0x0107, ``CODE`` and ``CORRELOGRAM`` clear nothing, and after each clearing read
       only the counter read is 0)
   * - E12
     - "Every event in exactly one read" does not hold once a 16-bit counter saturates. At one
       event a cycle ``QUEUE_DROPS`` reaches 65,535 after 491.5 us, the events after that are in
       no count, and a read of 65,535 is a lower bound
     - minor
     - the sentence is qualified, the safe read interval at the worst rate is given (65,535 core
       cycles), and a read of 65,535 is stated to be a lower bound
     - part ``read_clear_edges`` of the ``read_clears`` run (counters at 65,535 read with and
       without an event in the read's cycle); from release 1.5 the new base's ``wide_counters`` run
       also takes ``QUEUE_DROPS``, ``STALE_DROPS`` and ``WINDOWS_DROPPED`` to 65,535 and
       ``PHOTONS_LOADED`` past it before clearing reads (verification plan, section Checks of the
       new base)
   * - E13
     - ``WINDOWS_DROPPED`` can count up to about 75 cycles after the last sweep ends, about 51
       after ``STATUS.RUNNING`` falls, when the empty window after a taken window is judged. A
       final-frame read made as soon as ``RUNNING`` reads 0 can miss that drop, which lands in
       the next read and is not lost
     - minor
     - the interface specification says when a stopped design's counters stop changing, from the
       specification's figures for the judging of an empty window and for the tail of
       ``RUNNING``, and that software waits 0.5 us after it reads ``RUNNING`` at 0.
       ``CODE_RESTARTS`` counts while stopped
     - none in ECO 2's bench; from release 1.5 the new base's ``final_frame`` run (verification
       plan, section Checks of the new base)
   * - E14
     - The window in which an event may fall in either frame is given at the pins, but an event's
       delay to its counter is left out. A hit passes the TDC, the capture register and the gate,
       and a strobe its input register. An event at the pins just before the window can still fall in
       the later frame
     - minor, since ECO 1
     - the interface specification (section Registers) gives the cycle in which each counter
       counts an event from the pins (a strobe sampled at edge k in cycle k + 1, a hit in cycle m
       in cycle m + 3). The window at the pins lies earlier by that delay, and the counters of
       events inside the design are named
     - in part: part ``read_clear_edges`` of the ``read_clears`` run checks the table's delays
       relative to one another, and from release 1.5 the new base's ``pin_timing`` run places the
       read's cycle from the pins for ten counters, as far as the pins allow (verification plan,
       section Checks of the new base)
   * - E15
     - A ``CONTROL`` write of ``RUN`` = 1 over ``RUN`` = 1 while running, as a read-modify-write
       of ``READ_CLEARS`` makes, is not specified, and could be read as a restart of the open
       window
     - minor
     - a row of Conflicts and order says that ``RUN`` is a level, so the write leaves the sweeps,
       the open window and its bank untouched
     - part ``control_fields`` of the ``read_clears`` run (a window kept open across every
       ``CONTROL`` write with ``RUN`` at 1)
   * - E16
     - The specification gives the readback mux2's select as the decode of address bits 1 and 0
       alone, which would also change bit 1 at 0x0005 and 0x0009, and it does not say how the
       equivalence check pairs the spare flop with the RTL's register
     - minor
     - the specification (section ECO 2) states that the a221oi is followed by the gates that
       select group 0 (address bits 15 to 2 all 0), so the mux2 changes bit 1 at address 1 alone,
       and that the check matches the spare flop to ``config_regs.read_clears`` from its function
       (its ``D`` cone), not by name
     - equivalence check of the ECO's netlist with the patched RTL (the sign-off check ``equiv``
       passed with 6 of 6 items on the ECO's first layout, run record "ECO 2")
   * - E17
     - The read term relies on ``acc_valid`` being a pulse of one cycle and on the read data
       register taking the count in the cycle of the clear. A longer pulse would clear twice and
       lose the events between, and a later capture would return 0 or 1. Neither was stated
     - minor
     - the specification (section ECO 2) states both. ``acc_valid`` is a one-cycle pulse for every
       access, reads too, and the read data register takes the register value at the edge at which
       the clearing read clears the counter
     - equivalence check (the next state of every register) and part ``read_clear_edges`` of the
       ``read_clears`` run (an event in the read's cycle, for all seven counter kinds)
   * - E18
     - Wording. The access column still said R/WC, though with ``READ_CLEARS`` at 1 a read also
       clears. The scan row said that the two resets return the flop to 0, but only ``rst_n``
       does. "The field is independent of ``RUN``" stood next to "a write of ``RUN`` alone clears
       it"
     - minor
     - the access reads "R/WC, RC", with RC defined as a read that clears while ``READ_CLEARS`` is
       1. The scan row and the specification name ``rst_n``. The fields are described as separate
       bits of one register, written together
     - none needed
   * - E19
     - The flop is a new load on a branch of the core reset tree (four buffers, five loads with the
       flop), but the ECO script reports only the clock leaf's other sinks
     - minor
     - the ECO script also reports the recovery and removal slack at the reset branch's other
       loads (specification, section ECO 2)
     - the ECO stage's log (run record "ECO 2")

The cases that the review worked and that hold are events before, in and after the read's cycle,
a saturated read, ``PHOTONS_LOADED`` at 0xFFFFFFFF, reads of other registers, the aliased
addresses 0x1007, 0x4014 and 0x0107, refused ``CODE`` and ``CORRELOGRAM`` reads, writes with the
field at 1, back-to-back accesses, changes of ``RUN``, ``rst_n`` in each phase of a clearing read,
``reg_rst_n`` alone, the exit from scan shift, the cell count and the strobe logic, and the frame
figures.

New base of speed grade 8
=========================

The new base (levels ``corr_channel_p8lp`` and ``coruh_corr_p8lp``, release 1.5) has release 1.4's
function with ECO 2's change in ``config_regs`` as ordinary RTL, so the ``READ_CLEARS`` flop is
scanned and row E6 is closed for it. It keeps release 1.3's die, outline and signal pins, repairs
hold on the sign-off's parasitics and signs off power and drop over the photon stream. It is the
first step of the grade's power recovery, whose candidates the plan lists in section Power
recovery. The rows below come from the review of that plan. P2 and P3 bound the next step's clock
gating, and nothing in this base gates a unit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The workload run writes ``RUN`` at cycle 44,424, so most of its average power is the stopped
       code load. The review put the share at 88% of a 50,700-cycle run. The run is 57,402 cycles
       long, since the bench measures the photon rate after the program ends, and the stopped part
       is 77.6% of it (run record "Power split of speed grade 8"). A power goal on that average is
       met by gating the stopped design alone, while a saving in the photon stream counts for less
       than a quarter of its size
     - serious
     - the sign-off's power and drop are taken over the photon stream, from the first sweep to the
       last echo record (plan, section Power window). The next step's goals are set on that
       figure, with the whole run's figure reported beside it
     - the ``[power]`` window of both levels' sign-off configurations, the study configurations
       ``*_whole`` and the run record "Power split of speed grade 8"
   * - P2
     - A partition clock that follows ``RUN`` stops before the pending last sweep when ``RUN`` is
       cleared with a close pending, so that window's peak records never come. One that follows
       ``RUNNING`` alone serves no correlogram read while stopped, and ``config_regs`` returns a
       stale ``peak_center`` after its fixed 12-cycle wait
     - serious (next step)
     - the partition's gate opens while ``RUNNING`` or ``readback_enable`` is set, through a
       doorway register on the free-running clock (plan, section Power recovery)
     - the runstop, registers and two-bank peaks runs on release 1.6's final netlists (sign-off
       ``gatesim``), and the spin's ``stopped_readback``
   * - P3
     - The 1,024 ``CODE`` writes pass through ``code_server`` with ``RUN`` at 0, so a server gated
       on the run state never acknowledges. With ``echo_ready`` low across a stop, the last
       window's records leave only when ``echo_ready`` rises while stopped
     - serious (next step)
     - each unit is enabled by its own work, and the sweep timer and chip counter stay ungated
       (plan, section Power recovery)
     - the workload run, and the new base's run with ``echo_ready`` low across a stop
       (verification plan, section Checks of the new base)
   * - P4
     - The flow repairs hold at its ECO stage on its own post-route extraction with the
       platform's rules, which reads fast-corner hold 16 ps better than the sign-off at the top
       (+0.104 against +0.088 ns) and 11 ps better in the partition, and a layer R and C fit
       changes only the estimates before routing
     - serious
     - the ECO stage extracts with the kit's rules, cut resistances and corner scale and reads the
       SDC again once the wires are in, as the sign-off does. The estimates before routing take
       the layer R and C fitted to the sign-off's extraction, and the ECO's hold margin is 10 ps,
       from the spread of release 1.3's endpoints (run record "Flow parasitics and hold margin")
     - the run records "Flow parasitics and hold margin" and "New base of speed grade 8" (the
       flow's slack against the sign-off's on the new base)
   * - P5
     - Each ``VDD`` and ``VSS`` place of release 1.3's top holds a square, its own port, and a
       strip, and the strips of a net form one port. One shape per supply pin changes about 215
       shapes, so a frozen pin check against release 1.3 fails on them or leaves supply pins
       unchecked
     - minor
     - the new base keeps the square at each place and drops the strip. Supply pins are compared
       with release 1.3's by place, layer and net (``scripts/supply_pins.py``), since the sign-off's
       frozen ``pins`` item passes the new base's top with the strips gone and so leaves supply
       pins unchecked
     - ``make supply-pins`` on the new base's top and ``make supply-pins-fault`` (a square moved
       4 um fails, with and without the strips)

Rows P6 to P10 come from a review of the next step's gating (release 1.6), which covered the
requirements, the plan's power-recovery paragraph, the specification's sections on the sweep, the
code server, the register reads, Power window and Power recovery, the interface specification, the
power split and the RTL of the units to be gated, and worked cases at limits, errors and mode
changes and against the budgets. Each fix is a rule of the specification (section Power recovery,
Gate enables). The runs named below are on release 1.6's final netlist, the locked bench's and the
spin's own (verification plan, section Checks of the new base), and each row stays open until its
runs have passed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P6
     - The relay registers are gated with their unit. ``RUN`` is written at cycle 44,424 and the
       first sweep starts at 44,544 with no photon queued in its cycle 0, so a ``code_server`` gated
       on a queued photon or a pending ``CODE`` access never takes ``sweep_start`` into its
       ``sweep_delay`` line. A repeater gated on ``code_valid``, which is high only in sweep cycles
       7 to 127 and 0 to 1, is closed in cycle 6 when ``bus_sweep_start`` passes. No partition sees
       a sweep, no window ends and no record leaves. The repeaters also carry ``readback_enable``,
       ``readback_addr`` and the peak settings, so a correlogram read while stopped never reaches the
       partition's doorway (P2 again) and a ``PEAK_THRESHOLD`` write waits for the next beat. The
       ``slot_count`` clear in cycle 127 is lost too
     - serious
     - the sweep control, settings and readback paths through ``code_server`` and the repeaters
       (``sweep_delay``, the ``slot_count`` clear, the repeaters' ``code_valid``, sweep, settings and
       readback registers) stay on the free-running clock. Only the server's photon path and the
       repeaters' bus data are gated, on ``code_valid`` (rule 4)
     - the workload, latency, windows and registers runs of the locked bench, and the spin's
       ``stopped_readback`` run (a correlogram read while stopped with every channel's
       ``peak_center`` changed). Passes at RTL (``make p8lp-bench``) and on both levels' netlists in the sign-off's gate-level check (``make p8lp-bench-gates``), and fails on its planted enable (``make p8lp-gate-faults``); run record "Power recovery of speed grade 8"
   * - P7
     - ``code_server`` pops a queue in the cycle *t* in which it takes a photon. With an enable that
       opens a cycle after the work appears, the server's first edge is *t* + 2 and the photon is
       gone from the queue and from the server. With a same-cycle enable that follows queued photons
       alone, edge *t* + 2 is blocked with ``stage_valid`` set. The reads and beats never come,
       ``photon_loaded`` stays high and ``PHOTONS_LOADED`` counts in every cycle, and the stuck
       photon later enters another window's batch (R3) or straddles a bank swap (R4)
     - serious
     - the server's enable is the same-cycle OR of its inputs' work (``head_valid``, the ``CODE``
       request and its pending flag) and its own pipeline and output pulses (``stage_valid``, the
       pass and access stages, ``code_valid``, ``photon_loaded``, the ``CODE`` acknowledge), so it
       stays open until its last beat and pulse have fallen (rules 1 and 5)
     - the spin's ``single_photons`` run (single photons on one channel at every sweep cycle, the
       counter totals against the model). Passes at RTL (``make p8lp-bench``) and on both levels' netlists in the sign-off's gate-level check (``make p8lp-bench-gates``), and fails on its planted enable (``make p8lp-gate-faults``); run record "Power recovery of speed grade 8"
   * - P8
     - Enables that follow a unit's held state miss the one-cycle strobe that brings its work.
       ``echo_out`` holds no record in the cycle of ``rec_push``, so the edge that stores the record
       is blocked. ``peak_refine``'s ``window_done`` in cycle 127 finds nothing pending and the
       sequencer idle, so no window is ever taken. ``acc_valid`` lasts one cycle, so a ``CONTROL``
       write is acknowledged with ``RUN`` still 0. Holding the strobe a cycle instead makes a
       clearing read lose the event of the cycle before it, and an enable that closes at the edge
       that clears a pulse leaves the pulse at 1, so ``WINDOWS_DROPPED`` counts in every cycle
     - serious
     - each gate takes the same-cycle OR of the unit's held state and the strobes that bring it work
       (``window_done``, ``peak_valid``, ``rec_push``, ``acc_valid``, each counter's event and
       clear) and stays open one edge past its last work. No cycle is added, so the latency (333
       and 342 cycles) and the counters' cycles stay as specified (rules 1 to 3)
     - the locked bench, the spin's ``final_frame`` run (``READ_CLEARS`` frames) and its
       ``dropped_windows`` run, which reads ``WINDOWS_DROPPED``. Passes at RTL (``make p8lp-bench``) and on both levels' netlists in the sign-off's gate-level check (``make p8lp-bench-gates``), and fails on its planted enable (``make p8lp-gate-faults``); run record "Power recovery of speed grade 8"
   * - P9
     - Closes in two consecutive sweeps close windows X and X + 1, and X + 1 is a single-sweep
       window, both first and last. A ``peak_pick`` enable set by ``sweep_last`` and cleared when the
       peak transfer ends is cleared 9 cycles into X + 1's last sweep, so ``peak_pick`` stops after
       about its sixth block. X + 1 sends no records, ``peak_refine`` keeps X + 1 pending and later
       sends X + 2's records under X + 1's number
     - serious
     - ``peak_pick``'s enable is the OR of a last sweep's blocks still in its pipeline
       (``block_valid`` and its copies through ``peak_detect`` and the selection stage) and a record
       still pending, not one flag that the end of the transfer clears (rule 6)
     - the spin's ``consecutive_closes`` run (closes in consecutive sweeps, each window's records
       against the model). Passes at RTL (``make p8lp-bench``) and on both levels' netlists in the sign-off's gate-level check (``make p8lp-bench-gates``), and fails on its planted enable (``make p8lp-gate-faults``); run record "Power recovery of speed grade 8"
   * - P10
     - ``config_regs`` keeps its access state machine and read mux ungated, but ``access_error``
       (set by a refused correlogram read or ``CODE`` write while running) and the ``readback_word``
       select sit among the gated settings. A refused access is no register write and no counter
       event, so ``STATUS.ACCESS_ERROR`` never sets, and a correlogram read while stopped returns
       the word held since the last write (P2's stale value)
     - serious
     - ``access_error`` and the ``readback_word`` select stay on the ungated side with the access
       state machine (rule 7)
     - the spin's ``refused_access`` run (a refused access while running, then
       ``STATUS.ACCESS_ERROR`` read), and ``stopped_readback`` for the correlogram read. Passes at RTL (``make p8lp-bench``) and on both levels' netlists in the sign-off's gate-level check (``make p8lp-bench-gates``), and fails on its planted enable (``make p8lp-gate-faults``); run record "Power recovery of speed grade 8"

The spin's ``gated_resets`` run releases each reset with the gates closed, as the specification
asks of every gate (section Power recovery, What the changes touch), and passes as the rows' runs
do. The spin's runs on the netlists ran from the bench as it stood at commit ea35f1c, before the
last change to ``single_photons`` and ``gated_resets``.

The review made three minor points, which the specification now carries:

* The code server has 11 spare cycles at eight photons, not 26. Its last start after 16 stale
  drops comes at cycle 109 against ``LAST_START`` at 120 (specification, section Speed grade 8,
  Code server and window changes), and since the gates add no cycle (P7 and P8) they spend none of them.
* Change 2's estimate of 32 mW took ``peak_pick``'s power in the stream. The plan's own method, the
  clock-driven power of the code load over the cycles without work, gives about 25 mW. About half of
  the clock-driven register power may also be the timer counting the clock pin's default power
  group twice, so the margin over the 35.1 mW asked is nearer 1.5 times than 2, still enough with
  changes 4 and 5.
* The skip flag of change 4 must travel with each read request to its write enable. A sweep's last
  four writes fall in cycles 0 to 3 of the next sweep, so a flag held for the sweep would drop or
  damage lags 992 to 1,023 at every change between an empty and a full sweep.
