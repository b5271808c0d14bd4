# Coruh-CORR

Coruh-CORR is the correlator of a four-channel photon-counting SPAD lidar receiver, in IHP SG13G2 at
133.33 MHz. The laser is keyed by a binary code of up to 32,767 chips that repeats without gaps.
Each photon's arrival, time-stamped by a TDC hard macro to 1/32 of a chip, is correlated against
the code at 1,024 quarter-chip lags (288 m) in one of four identical partitions (`corr_channel`).
At the end of each integration window every channel reports its two strongest peaks, which a shared
unit refines to 1/64 lag and sends out as 64-bit range records. The top level (`coruh_corr`) holds
the TDC, the photon queues, the code server with its two code RAMs, the peak refinement and the
register port; each partition holds four accumulator RAMs.

![Routed chip](doc/images/coruh_corr_p8lp.png)

*The routed top of release 1.5 (3,703.68 x 2,472.12 um): four partitions around the spine, the TDC
and its ring at the west end, the two code RAMs stacked beside the central channel.*

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
review of the plan in `doc/design_review.rst`, the testbench runs in `doc/verification.rst` and
what chip integration receives in `doc/integration.rst`. `runs/` keeps the table of runs and a
record of each one that decided something.

## Status

**Release 1.5 is commit 2e761ef, the new base of speed grade 8:** release 1.4's function,
counter reads that clear included, with ECO 2's change in `config_regs` as ordinary RTL, so the
`READ_CLEARS` flop is scanned and full scan holds again (design review E6, closed for this
release). Both levels are placed and routed again (`corr_channel_p8lp`, `coruh_corr_p8lp`) on
release 1.3's die, outline and signal pins, which the sign-off's frozen check finds unchanged. The
flow's estimates before routing use layer R and C fitted to the sign-off's extraction, and its ECO
stage repairs hold on an extraction made as the sign-off makes it, with a margin of 10 ps from the
measured spread in place of the round 0.1 ns (run record "Flow parasitics and hold margin"); the
top's hold buffers fell from 656 to 269. Power and drop are signed off over the photon stream,
from the first sweep to the last echo record (plan, section Power window), and the power of
release 1.3 is split by unit and by kind in both windows (run record "Power split of speed grade
8"), from which the plan's section Power recovery sets out the next step. The design review's rows
P1 to P5 come from the review of that plan. Every supply pin place now holds one shape, and the top
has spare groups inside the bus repeaters' regions. `make signoff-p8lp` builds and signs off both
levels with every project check, and `make handoff-p8lp` writes the hand-off; `make
check-release-1-2`, `-1-3` and `-1-4` show that releases 1.2 to 1.4 still rebuild byte for byte.
The release run, a clean clone placed beside the locked limits so that the lock check applied,
passed the three rebuild checks, recorded both levels with SIGNOFF PASS (committed as 2e761ef), ran
every project check and planted fault of the new base as expected, gave SIGNOFF PASS at both levels
with the release bars at 2e761ef (records 17 of 17 and 18 of 18, frozen 4 of 4, goals 3 of 3), and
`make handoff-p8lp` built and checked the hand-off (run record "New base of speed grade 8", section
Release run). The layout pictures are `doc/images/coruh_corr_p8lp.png` and
`doc/images/corr_channel_p8lp.png`.

| target | specification | release 1.5 | release 1.3 (1.4) |
|---|---|---|---|
| function | | release 1.4's; the spin's synthesized top proved equal to ECO 2's patched RTL from reset | |
| die, outline, signal pins | release 1.3's | 0 changes (frozen check); 238 supply pin places as before, one shape each | |
| clock, slow corner | 7.5 ns | setup +0.876 ns partition, +1.358 ns top; flat +0.875 ns | +1.012, +1.013; flat +1.011 |
| hold, fast corner | 0 ns or more | +0.064 ns partition, +0.090 ns top; flat +0.065 ns | +0.081, +0.088; flat +0.083 |
| hold buffers | | 421 partition, 269 top | 403, 656 |
| power, photon stream | | 352.21 mW block, 80.72 mW partition | 351.33, 80.26 |
| power, whole workload run | | 137.49 mW block, 28.76 mW partition | 136.25, 28.23 |
| static drop, photon stream | 3% core (2% top, 1% partition) | top 0.148%, partition 0.042% | 0.160%, 0.043% |
| partition port budgets | half the period a side | +1.526 ns top side, +1.778 ns partition side | +1.490, +1.945 |
| TDC clock pin to capture flops | 0.5 ns (target 0.15) | 0.012 ns slow, 0.006 ns fast | 0.002 |
| sustained photon rate, window latency | 8.3 Mcounts/s, 384 cycles | 8.333, 333 and 342 | 8.333, 333, 342 |
| scan | full scan | 8 chains of 3,983 to 4,076 flops, `READ_CLEARS` in chain 2 | full at 1.3, not at 1.4 |
| spare reach, top | | 973 um (channels and corridor), 283 um in the repeater regions | 973, 367 |
| global-route overflow | none at 3 partition and 5 top seeds | 0 at every seed | 0 |
| mutants caught | | 96.7% partition, 93.3% top | 96.7%, 93.3% |
| coverage | 90% | lines 99.4%, branches 98.8% (top) | 99.4%, 98.8% |

Every release's power figure up to 1.4 is the average of the whole workload run, of which 77.6% is
the stopped code load, so it says little about the supply in operation; release 1.5 reports the
photon stream beside it. The figures of release 1.5 are those of its recording run (run record "New
base of speed grade 8", section Release run), and those of release 1.3 its sign-off's, its stream
figures from the run record "Power split of speed grade 8", and its flat figures with the port
reference of the hand-off SDC (run record "Flat timing's reference for the ports").

**Release 1.4 is commit f965fab, ECO 2 on release 1.3:** counter reads that clear. While `CONTROL.READ_CLEARS`
(bit 1, reset 0) is set, a read of an event counter returns its count and clears it in the same
cycle, so a frame reader counts every event in exactly one frame (interface specification,
section Counter reads that clear; design review E1 to E19, E6 to E19 from a fresh review). With the
bit at 0 the block is release 1.3. The change is metal-only on release 1.3's routed top: the RTL
change is `eco2/rtl.patch` (config_regs alone), applied to a copy after ECO 1's and the grade's
patches, and `flow/coruh_corr/eco2.tcl` wires 12 spare gates and one spare flop of three groups,
which `scripts/eco2_cuts.py` chooses from a trace of the routed netlist, and routes only the 40
nets it touches. No cell is added, moved, removed or resized, the partition does not change, and
only Metal1 to Metal5 and Via1 to Via4 differ from release 1.3's GDS (run record "ECO 2").
`make check-release-1-3` shows that release 1.3 still rebuilds byte for byte, and `make
signoff-eco2` builds and signs off release 1.3's two levels and ECO 2 with every project check.
The release run, a clean clone placed beside the locked limits so that the lock check applied,
passed both rebuild checks, gave SIGNOFF PASS at `corr_channel_p8` with the release bars, ran every
project check and planted fault of the grade and of ECO 2 as expected, recorded ECO 2 with SIGNOFF
PASS (committed as f965fab), gave SIGNOFF PASS at `coruh_corr_p8` and `coruh_corr_p8_eco2` with
the release bars at f965fab (records 18 of 18, ECO 2's goals 9 of 9, frozen 8 of 8), and
`make handoff-eco2` built and checked the hand-off (run record "ECO 2", section Release run).
`doc/images/coruh_corr_eco2_cells.png` shows the spares that the ECO takes (red) and the cells
whose inputs move (blue).

| target | specification | ECO 2 | release 1.3 |
|---|---|---|---|
| function | | `READ_CLEARS`; the bench's frame reads of all seven counter kinds add up to the model's totals | write clears only |
| cells added, removed, resized, moved | 0 each (ECO 2's goals) | 0, 0, 0, 0; 40 nets routed, no untouched net moved | |
| masks that change | metal and vias alone | Metal1 to Metal5, Via1 to Via4 (top cell only) | |
| clock, slow corner | 7.5 ns | setup +1.013 ns top (worst path through the new nets +1.471 ns, router's extraction); flat +1.011 ns | +1.013; flat +1.011 |
| hold | 0 ns or more | +0.088 ns top; flat +0.061 ns (fast) | +0.088; flat +0.061 (a) |
| power, whole workload run | | 136.25 mW | 136.25 |
| sustained photon rate, window latency | 8.3 Mcounts/s, 384 cycles | 8.333, 333 and 342 with `READ_CLEARS` at 0 | 8.333, 333, 342 |
| mutants caught | | 93.3% all, 95% control (ECO 2's patched copy) | 93.3% top |
| coverage | 90% | lines 99.4%, branches 98.8% | 99.4%, 98.8% |
| scan | full scan | chains unchanged; the `READ_CLEARS` flop is outside them (not met for ECO 2, design review E6) | full |

(a) With flat timing's port reference picked after the parasitics (run record "Flat timing's
reference for the ports"); release 1.3's recording run read +0.018 ns before that fix.

ECO 2's figures are those of its recording run in the release clone (commit fb4e176) and of
`make eco2-checks` in the same clone (run record "ECO 2"); release 1.3's are its recording run's.

**Release 1.3 is commit cb36fa8, speed grade 8:** release 1.2's function, ECO 1's counter
clears included, at eight photons a sweep (8.33 Mcounts/s per channel), in four partitions
`corr_channel_p8` of 1,811.52 x 929.88 um and a die of 3,703.68 x 2,472.12 um (specification,
section Speed grade 8). Its sources are release 1.2's with ECO 1's patches and the grade's own
patch (`grade8/rtl.patch`), applied to a copy by `make p8-src`, and its layout runs release 1.2's
stage scripts with the settings in `grade8/`, each with its reason. The floorplan keeps release
1.2's spine and widens the partitions through a 401.8 um doorway; the doorway pins keep release
1.2's row, the central channel's soft blockage continues across the spine, and each code bus
repeater is held over the doorways it feeds, which cleared the global route at every placer seed
(run record "Speed grade 8"). Both levels carry spare cells for metal-only changes (integration
notes, section Spare cells). A clean checkout of commit 20a7d85 passed `make check-release-1-2`
(release 1.2's nine routed files equal, byte for byte) and gave SIGNOFF PASS at `corr_channel_p8`
and `coruh_corr_p8` with `--record`. A clean checkout of cb36fa8 then passed the same rebuild
check and gave SIGNOFF PASS at both levels with the release bars (record 17 of 17 and 18 of 18,
goals 3 of 3), with every project check and planted fault as expected, no track over at any
placer seed, and `make handoff-p8` built and checked the grade's hand-off (run record "Speed grade
8", section Release run). `make signoff-p8` builds and signs off the grade, `make handoff-p8` writes its hand-off,
and `make signoff` still signs off release 1.2's three configurations.

| target | specification | speed grade 8 | release 1.2 |
|---|---|---|---|
| clock, slow corner | 7.5 ns | setup +1.012 ns partition, +1.013 ns top; flat +1.011 ns | +1.164, +0.941; flat +0.941 |
| hold | 0 ns or more | +0.081 ns partition, +0.088 ns top; flat +0.018 ns (fast), +0.061 ns with the port reference fixed (run record "Flat timing's reference for the ports") | +0.033, +0.107; flat +0.082 |
| TDC capture | next edge | setup +4.371 ns (slow), hold +0.514 ns (fast) | +4.387, +0.512 |
| TDC clock pin to capture flops | 0.5 ns (target 0.15) | 0.002 ns at both corners | 0.010 / 0.004 |
| partition port budgets | half the period a side | +1.490 ns top side (`u_channel3/rst_n`), +1.945 ns partition side | +1.266, +1.938 |
| static drop | 3% core (2% top, 1% partition), 2% TDC supply | top 0.119%, partition 0.041%, `VDD_TDC` 0.056% | 0.109%, 0.030%, 0.050% |
| power, whole workload run | | 136.2 mW, partition alone 28.2 mW | 124.6, 25.5 |
| sustained photon rate | 8.3 Mcounts/s a channel (5.2 at release 1.2) | 8.333 | 5.208 |
| window latency | 384 cycles at most | 333, and 342 for two closes in one sweep | 333, 342 |
| outline | about 1.5:1 | 3,703.68 x 2,472.12 um (1.4982:1), 9,155,942 um2 | 3,400.32 x 2,268.00 um, 7,711,926 um2 |
| channels between partitions | 40 um at most | 39.84 um | 39.84 um |
| partition utilization | 52% | 52.0% | 52.2% |
| global-route overflow | none, at five placer seeds (three for the partition) | 0 tracks at every seed | 0, 1, 0, 0, 9 at the top (pending) |
| DRC, LVS, strict antenna deck | clean | clean at both levels | clean |
| cells (synthesized) | 16,000 a partition, 13,000 top (estimates) | 21,695 a partition, 18,083 top, 104,863 in all | 16,861, 18,132, 85,576 |
| spare cells | | 34 groups (442 cells) a partition, 52 groups (676 cells) at the top | none |
| mutants caught | | 96.7% partition, 93.3% top | 96.7%, 90.0% |

The grade's figures are those of its recording run (clean checkout of 20a7d85, run record "Speed
grade 8"), and flat timing, the port budgets, the TDC checks and the drop of `VDD_TDC` those of
`make p8-checks` on the same layouts (run record "Project checks on speed grade 8"). Release 1.2's
column repeats its figures below. The grade's layout picture is `doc/images/coruh_corr_p8.png`.

**Release 1.2 is commit 8423b4a, ECO 1 on release 1.1.** A register write now clears each event counter
(`CODE_RESTARTS`, `WINDOWS_DROPPED`, `CLOSES_IGNORED` and each channel's `NEAR_DROPS`,
`QUEUE_DROPS`, `STALE_DROPS` and `PHOTONS_LOADED`), which release 1.1 cleared only at reset
(design review B1, interface specification section Registers). The change is a functional ECO on
release 1.1's routed top: release 1.1's RTL, constraints and layout scripts are unchanged and
`make` still builds its top, the RTL and testbench changes are patches in `eco/` applied to a copy,
and `flow/coruh_corr/eco1.tcl` adds 466 cells to the routed database with no placed cell moved.
The partition does not change. A clean checkout of commit cf27f72 gave SIGNOFF PASS for the
partition, for release 1.1's top and for ECO 1 (`signoff/coruh_corr_eco1.toml`, frozen check
included), with every project check and planted fault as expected, and recorded ECO 1's figures
with `--record` (run record "ECO 1"). A clean checkout of commit 8423b4a then gave SIGNOFF PASS
at all three with the release bars, every project check and planted fault as expected, and
`make handoff` built and checked every view, taking the top's files from ECO 1, whose abstract
equals release 1.1's (same run record, section Release run). Still open: the top's global route at
five placer seeds, the doubled supply pin shapes of release 1.1's layout and the frame gap of the
clears (Open items below).

**Release 1.1 is commit 8f66beb** and **release 1.0.1 is commit 093afaf**; both stay buildable
from their commits (run records "Release 1.1" and "Release 1.0.1"). Release 1.1 recovered area and
wiring in the top's spine, and release 1.0.1 reads each level's sign-off extraction at its corner
in flat timing and the timing views.

The top's figures below are ECO 1's, from its recording run (commit cf27f72); the partition's are
from the recording run of the area recovery (commit a0f5fd0), whose partition layout both releases
share.

| target | specification | measured | run (runs/), commit |
|---|---|---|---|
| clock, slow corner | 7.5 ns | sign-off setup slack: partition +1.164 ns, top +0.941 ns (release 1.1 +0.943); flat +0.941 ns | ECO 1 record, cf27f72; partition: area recovery record, a0f5fd0 |
| hold | 0 ns or more | partition +0.033 ns, top +0.107 ns (release 1.1 +0.109), flat +0.082 ns (all fast corner) | same |
| TDC capture | next edge | setup +4.387 ns (slow), hold +0.512 ns (fast), flat | ECO 1 record, cf27f72 |
| TDC clock pin to capture flops | 0.5 ns (target 0.15) | 0.010 ns (slow), 0.004 ns (fast) | same |
| partition port budgets | half the period a side | worst margin +1.266 ns (top side, code bus into channel 0), +1.938 ns (partition side) | same |
| static drop | 3% core, 2% TDC supply | top 0.109%, partition 0.030%, VDD_TDC 0.050% | same; partition: a0f5fd0 |
| power, whole workload run | | top 124.6 mW (release 1.1 124.6, release 1.0.1 142.5), partition alone 25.5 mW | same |
| sustained photon rate | 5.2 Mcounts/s per channel | 5.208 | ECO 1 record, cf27f72 (testbench workload run) |
| window latency | 384 cycles at most | 333, and 342 for two closes in one sweep (ECO 1's testbench) | same |
| outline | about 1.5:1, die-area goal | 3,400.32 x 2,268.00 um (1.4993:1), 7,711,926 um2 | same |
| channels between partitions | 40 um at most | 39.84 um | same |
| partition utilization | 52% | 52.2% | area recovery record, a0f5fd0 |
| global-route overflow | none | none at either level at the placer's default seed; the top at five seeds 0, 1, 0, 0 and 9 tracks (pending) | same |
| DRC, LVS | clean | clean at both levels and on ECO 1, the strict antenna deck too | ECO 1 record, cf27f72 |
| partition cells | 16,000 (estimate) | 16,861 synthesized | area recovery record, a0f5fd0 |
| top cells | 13,000 (estimate), goal 21,000 | 18,132 synthesized with ECO 1's RTL (17,582 at release 1.1, 25,101 at release 1.0.1) | ECO 1 record, cf27f72 |
| ECO 1 | at most twice synthesis' 550 cells added, none moved, slack within the record's bound | 466 cells added, 0 moved, 0 removed or resized, 977 nets rerouted | same |
| all cells | about 77,000 | 85,576 synthesized | same |
| mutants caught | | 90.0% at the top (ECO 1's patched copy), 96.7% in the partition | same; partition: a0f5fd0 |

The partition's layout is that of release 1.0, since its RTL did not change.

The layout picture of the top in `doc/images` is drawn from the layout of the area recovery
(`make pictures`), which ECO 1 changes only by its 466 small cells; `doc/images/coruh_corr_eco1_cells.png`
shows where those went, in red over the top's cells. The partition's picture is from release 1.0,
which is the same. The congestion
maps of the area recovery's placer seeds are named in its run record.

The size parameter (`PHOTONS_PER_SWEEP`) is 5 photons a sweep at both levels, where the trial
synthesis put the partition nearest its 16,000-cell estimate (run record "Trial synthesis"). The
sustained rate is then 5.21 Mcounts/s per channel. Speed grade 8 (release 1.3) builds P = 8,
and P = 10 remains reachable through the parameter. The design accepts 4 to 10, not the 4 to 12 of the
requirements, because the code server can load no more than 10 photons a channel in a sweep
(specification, section Code-server budget and the size parameter); this is a known limit. The top
does not pass the parameter to the partitions, so both must be built with the same default; the
grade's partition module carries its size (`corr_channel_p8`) and both of its levels stop
elaboration at any other size.

## Closed

- Release 1.5, the new base of speed grade 8: ECO 2 in the RTL and scanned (E6 closed for it),
  both levels laid out again on release 1.3's floorplan with the frozen check of the top's die,
  outline and signal pins and a supply pin comparison by place, layer and net (`make
  supply-pins`), one shape a supply pin (P5), the flow's wire estimates fitted to the sign-off's
  extraction and its ECO's hold repaired on the sign-off's parasitics with a measured margin (P4),
  power and drop signed off over the photon stream (P1), the power split of release 1.3 in both
  windows, the plan's section Power recovery with the bounds of P2 and P3, spare groups inside the
  repeater regions, the global route clean at three partition and five top seeds, and `make
  check-release-1-4` (runs records "New base of speed grade 8", "Flow parasitics and hold margin"
  and "Power split of speed grade 8").
- Flat timing and the hand-off SDC take one port reference, the top's own registers, which is the
  integrator's: flat timing reads the top's constraints as the hand-off writes them, and a check
  with a planted fault fails when a port delay counts from a partition register (run record "Flat
  timing's reference for the ports").
- ECO 2's bench gaps: the spin's own runs take `PHOTONS_LOADED` above 65,535 and `QUEUE_DROPS`,
  `STALE_DROPS` and `WINDOWS_DROPPED` to 65,535 before clearing reads, cover E13 in full and E14 as
  far as the pins allow, hold `echo_ready` low across a stop (P3), and kill three survivors of the
  second mutant draw, whose other six have their reasons (verification plan, section Checks of the
  new base).

- ECO 2 (release 1.4): counter reads that clear, specified first and reviewed afresh (design
  review E1 to E19), made in the top's metal and via layers alone from spare cells that a trace of
  the routed netlist chose, signed off with its own configuration (frozen table with the base
  layers, goals of no cell added, removed, resized or moved), its project checks with the mask
  comparison, the routes that moved and the spares' reach, and the hand-off from its database
  (`make handoff-eco2`; run record "ECO 2"). The frame gap of the clears (design review B7) is
  closed with `READ_CLEARS` set. The reference model now knows both clears, and the ECO's bench
  checks all seven counter kinds in the read's cycle.
- Release 1.3 rebuilds byte for byte (`make check-release-1-3`), and the hand-off checks fail on a
  sign-off report whose verdict is not PASS (`verdict` fault in `make handoff`, `handoff-p8` and
  `handoff-eco2`).
- Flat timing picks the port budgets' reference register after reading the parasitics: the grade's
  flat hold at the fast corner is +0.061 ns, not +0.018 ns, and the path meets hold at the
  reference that the hand-off uses with +0.1225 ns (run record "Flat timing's reference for the
  ports").
- Speed grade 8 (release 1.3): the specification's section for the grade, reviewed afresh
  (design review G1 to G6), the sources as patches on release 1.2's, the outlines derived again,
  spare cells at both levels, the global route clean at three placer seeds in the partition and
  ten at the top, every project check and planted fault on the grade's layouts, its hand-off
  (`make handoff-p8`), and `make check-release-1-2`, which shows that release 1.2 still rebuilds
  byte for byte (run records "Speed grade 8", "Project checks on speed grade 8" and "Release 1.2
  rebuilt"). ECO 1's hold goal now has a floor of 0.089 ns, release 1.1's hold less 20 ps.
- Closure at five photons: the partition at 52.2% by the specification's measure, both global
  routes without overflow, the top's reset into the partitions within its port budget, the
  die-area goal and the outline derived again (run record "Closure at five photons").
- The hand-off views of both levels, their checks and the manifest (`make handoff`), and the
  integration notes.
- TDC hits on one channel in consecutive cycles at every fraction, and several in one cycle, in
  the testbench and the generated cases, against the rule in the specification (verification
  plan, hit_pairs).
- Flat timing and the timing views of both levels with each level's sign-off extraction at their
  corner (run record "Flat timing with corner parasitics").
- Hand-off SDC files that stand alone, written flat from the routed layouts, read back and read
  into the hand-off netlist by check-views (integration notes, section Constraint files).
- Every item of the top's layout and floorplan checks, flat timing, the port budgets, the TDC
  clock check and the four-state simulation fail on planted faults of their own in
  `make signoff` (verification plan, section Checks of the routed layouts).
- Antenna gate area on the TDC's inputs, assumed from the kit's smallest buffer (specification,
  section Top outline and spine).
- Area recovery of the top: 25,101 to 17,582 synthesized cells against the goal of 21,000, the
  core reset as a planned tree (worst recovery slack +1.9 to +4.6 ns at the slow corner), and the
  review's findings on the changed specification answered (design review A1 to A9).
- ECO 1 (release 1.2): counters that a register write clears, specified first and reviewed
  afresh (design review B1 to B8), made on release 1.1's routed top by a script with only the new
  cells placed and their nets routed, signed off with its own configuration and frozen check, its
  project checks on the ECO's layout, and the hand-off from its database (run record "ECO 1").
  Its testbench also times two closes in one sweep: 342 cycles (design review A1).
- The refinement's busy time is 65 cycles from the take in both the specification and the review
  table (row A9), by the RTL and `make refine-timing`; the integration notes count the supply pins
  by place (section Supplies).

## Open items

- ECO 2's `READ_CLEARS` flop is a spare flop outside the scan chains, so full scan does not hold
  for release 1.4 and the read term's faults can't be reached by scan patterns (design review E6,
  specification section ECO 2); release 1.5 scans it. No pattern generation was run. No check looks at the grade's
  doorway pin row, corridor or repeater regions beyond the global route they serve.
- The spares' reach is up to 157 um in the partition and 973 um at the top, whose channels and
  corridor take only buffers and hold no group. Release 1.5 brought the repeater regions from
  367 um to 283 um with one group each; a 2 x 3 grid a region (125 um) left one track over at two
  of five placer seeds (run record "New base of speed grade 8").
- The spin's own runs form a bench of their own (`make p8lp-bench`), since the sign-off takes at
  most twelve runs and ECO 2's bench has twelve, so the sign-off's gate-level runs, coverage and
  mutants do not count them. E14 is covered only as far as the pins allow. Six survivors of the
  second mutant draw (seed 2) on ECO 2's copy have reasons rather than tests, one of them resting
  on reading `peak_refine` (verification plan, section Checks of the new base).
- The sign-off's power figure for the code RAMs is about half of what their access counts and the
  kit's access energies give in the stream (a quarter to a fifth over the whole run), so the power
  and drop figures may be low by some mW there; the cause was inferred, not confirmed (run record
  "Power split of speed grade 8").
- The grade has 104,863 synthesized cells against the requirements' estimate of about 77,000
  (release 1.2: 85,576).
- No run rewrites the code after a scan shift and then sweeps with it (design review G2).
- Density rules were not run on either GDS, and neither has metal fill; fill is left to chip
  integration. The release run's DRC also left out the kit's extra rules, as the sign-off does at
  a release of this size; they passed at both levels in the recording run on the same layouts.
- The TDC figures rest on the views written from its data sheet (integration notes), and so does
  the rule that the TDC stamps the first hit of a cycle on each channel, loses later hits in the
  same cycle and has no dead time across a clock edge.
- The top's global route is clean at the placer's default seed, but five seeds of the area
  recovery's layout gave 0, 1, 0, 0 and 9 tracks over the derated capacity, all at the west corner
  of `code_ram1`'s pin edge, after four tries (run record "Area and wiring recovery in the spine";
  `signoff/pending`).
- Release 1.1's testbench does not time two closes in one sweep; ECO 1's does (342 cycles). No
  test shows that the code must be written again after a scan shift (design review A5).
- Every `VDD` and `VSS` pin place of the top up to release 1.4 holds two TopMetal2 shapes, a 10 x
  10 um square and a 2 x 10 um strip inside it along the die edge, because the grid generator adds
  a pin at each strap end and the script another. The shapes are of one net and harmless, but the
  abstract counts each place twice. Releases 1.1 to 1.4 keep them; release 1.5 has the square
  alone (integration notes, sections Supplies and Release 1.5).
- At release 1.2 and 1.3, frame counting with the write clears leaves the events between a read
  and the next clear in no frame (design review B7); release 1.4 closes it with `READ_CLEARS`.
  A clearing read cut by `reg_rst_n` loses that frame's count (design review E1 and E7).
- The sign-off's corner extraction scales one nominal extraction's capacitance by 1.12 and 0.88,
  with the same resistance at every corner. Up to release 1.4 the flow's own extraction differed
  from it (4% more capacitance, a quarter of the resistance on the partition) and the top's ECO kept
  0.1 ns of hold for that; release 1.5 extracts as the sign-off does, and its flow reads slow
  setup up to 49 ps worse than the sign-off (run record "Flow parasitics and hold margin").
- The hold margin of 10 ps covers the flow-to-sign-off spread of every register and RAM pin on
  release 1.3's and 1.5's layouts, in func and shift alike. On release 1.5's top the partition pin
  `u_channel2/scan_in[0]` spreads by 20.7 ps (with 0.241 ns of hold at sign-off), and the output
  ports by up to 16.3 ps against the router's own timing, which reads them 55 ps below the
  sign-off (run record "Clock and timing reports of release 1.5").
- Until commit 5d345f6 the port-budget check took every capture-side margin with the negated
  arrival, and behind a clock gate the gate's clock pin for the register's, so the margins of
  earlier run records are launch-side ones. On release 1.5 the top side keeps +0.145 ns
  (`peak_left[2]` to `config_regs`).
- `make signoff-p8` and `make signoff-eco2` were not run again for release 1.5; the rebuild checks
  show that releases 1.3 and 1.4 build the same files.
- A few items of the project's checks have no planted fault of their own yet (verification plan),
  and the port-budget check only prints ports without a timed path.
- Mutants that no test kills (four at each level, four on ECO 1's patched copy) are listed in the
  verification plan; none was proved equivalent.
- The register-port reset and the core reset are timed by a maximum delay alone, with no port
  budget.

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and OpenROAD-flow-scripts' platform
for it (`$FLOW_HOME`), OpenROAD, KLayout, Verilator and Python 3.11, and the sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools and
the way each step calls them are listed in `tools/README.rst`; nothing outside `tools/` names them.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-test, generated cases, testbench with coverage and mutants, the patched testbenches of ECO 1, speed grade 8, ECO 2 and the new base (with the new base's own runs, short), partition flow through placement with its checks, equivalence, early sign-off of both levels |
| `make corr_channel` | the partition from RTL to GDS and its timing views |
| `make coruh_corr` | the top from RTL to GDS |
| `make signoff` | both levels and ECO 1 from a clean checkout, the sign-off of each and the project's own checks |
| `make eco1` | ECO 1: the patched copy and its synthesis, and the ECO on release 1.1's routed top to GDS |
| `make handoff` | after `make signoff`: the views for chip integration in `build/handoff` (the top's from ECO 1), checked, with a manifest |
| `make signoff-p8` | speed grade 8: both levels from a clean checkout, the sign-off of each, the route at several placer seeds and the project's checks |
| `make p8-checks` | the project's checks and their planted faults on the grade's layouts and its copy of the RTL, the strict antenna deck included |
| `make handoff-p8` | after `make signoff-p8`: the grade's views in `build/handoff_p8`, checked, with a manifest |
| `make signoff-eco2` | release 1.4: release 1.3's two levels and ECO 2 from a clean checkout, the sign-off of each and the project's checks, `make eco2-checks` (mask comparison, routes, spares' reach) included |
| `make check-release-1-3` | rebuilds release 1.3's two levels and compares their DEF, netlist and GDS with `runs/release_1_3.sha256` |
| `make handoff-eco2` | after `make signoff-eco2`: release 1.4's views in `build/handoff_eco2`, the top's from ECO 2, checked against release 1.3's hand-off |
| `make signoff-p8lp` | release 1.5: both levels of the new base from a clean checkout, the sign-off of each, the route at several placer seeds, the project's checks (`make p8lp-checks`, with the spin's own runs, `make p8lp-bench`) and the proof against ECO 2's RTL (`make p8lp-equiv`) |
| `make handoff-p8lp` | after `make signoff-p8lp`: release 1.5's views in `build/handoff_p8lp`, checked, with a manifest and the supply pin comparison |
| `make check-release-1-4`, `check-release-1-5` | rebuild ECO 2's top, and release 1.5's two levels, and compare their DEF, netlist and GDS with `runs/release_1_4.sha256` and `runs/release_1_5.sha256` (and `check-release-1-2` for release 1.2) |
| `make power-studies`, `power-split`, `hold-buffers` | the study runs of power, release 1.3's power split and the hold buffers of both grades' layouts, for their run records |
| `make rc-fit`, `hold-spread` | the layer R and C fit and the hold spread in both modes on release 1.3's layouts, or on release 1.5's with `SPREAD_RELEASE=1.5` (run records "Flow parasitics and hold margin" and "Clock and timing reports of release 1.5") |
| `make clock-report`, `clock-report-root-gates` | the spin's clock tree, clock-gate enables, doorway budgets and TDC clock in `build/coruh_corr_p8lp/checks/clock_report`, and the same on copies with a gate planted at each clock root |
| `make cases` | regenerates the testbench programs from the reference model |
| `make pictures` | redraws the layout pictures in `doc/images` from the routed levels (needs ImageMagick's `convert`) |
| `make congestion-pictures` | redraws the global-route congestion maps in `doc/images` |

`build/` is the build folder; a stage is redone when the content of its inputs changes.

A plain `make signoff` runs one step at a time with four threads, and took 159 minutes from a
clean checkout of e25bc97 on this team's 15-core machine. With `make -j3 signoff SIGNOFF_JOBS=4
THREADS=4` the partition's sign-off runs beside the top's layout, and the project's checks beside
the top's sign-off; the recording run of release 1.0.1 took 66 minutes that way, with other jobs
on the machine, and that of ECO 1, which also signs off ECO 1 and runs its checks, 57 minutes. The top's sign-off still waits for the partition's, since its LVS and levels
checks read the partition's report. `SIGNOFF_JOBS` sets the sign-off's parallel jobs and
`THREADS` each tool's threads, so that the two together stay within the machine's cores.

The test command is `make ci`.
