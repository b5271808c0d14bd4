=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. Each worked concrete cases through it and reported faults they could
show. A second reading of the plan added cases C1 to C3, and the changes that the specification
made to the plan were reviewed the same way (cases S1 to S5, and S6 to S13 from a review of the
specification itself). The table gives each failing case,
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
     - reserved TopMetal1 columns over the code RAMs in the plan; in layout the code RAMs moved
       40 um west of the central channel instead, which halved the global-route overflow there
     - top floorplan check (pin sides), top routing (no router marker)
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

Checked and found consistent: the chips one photon needs (258 from ``c - 257 + f[4]``), three
word-pair reads per photon, the accumulator read path (5.4 ns of 7.5 ns at the slow corner), the TDC
capture budget, the fit and its sign, the range conversion, the latency of about 319 of 384 cycles,
and the split of the IR-drop budget.
