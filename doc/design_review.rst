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
       cycle 129, six cycles before the sweep control leaves at cycle 7 of the next sweep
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
capture budget, the fit and its sign, the range conversion, the latency of about 319 of 384 cycles,
and the split of the IR-drop budget.
