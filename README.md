# Coruh-CORR

Coruh-CORR is the correlator of a four-channel photon-counting SPAD lidar receiver, in IHP SG13G2 at
133.33 MHz. The laser is keyed by a binary code of up to 32,767 chips that repeats without gaps.
Each photon's arrival, time-stamped by a TDC hard macro to 1/32 of a chip, is correlated against
the code at 1,024 quarter-chip lags (288 m) in one of four identical partitions (`corr_channel`).
At the end of each integration window every channel reports its two strongest peaks, which a shared
unit refines to 1/64 lag and sends out as 64-bit range records. The top level (`coruh_corr`) holds
the TDC, the photon queues, the code server with its two code RAMs, the peak refinement and the
register port; each partition holds four accumulator RAMs.

![Routed chip](doc/images/coruh_corr.png)

*The routed top (3,600 x 2,400 um): four partitions around the spine, the TDC and its ring at the
west end, the two code RAMs in the middle.*

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
review of the plan in `doc/design_review.rst`, the testbench runs in `doc/verification.rst` and
what chip integration receives in `doc/integration.rst`. `runs/` keeps the table of runs and a
record of each one that decided something.

## Status

**Both levels give SIGNOFF PASS.** `make signoff` in a clean checkout of commit 9a71199 rebuilt
both levels to GDS, ran the sign-off of the partition (29 checks passed) and of the top (31 checks
passed, its figures within 2% of those recorded in `runs/signoff.csv`), and then the project's own
checks of the routed layouts, which all passed (run record "Sign-off of both levels from a clean
checkout", with sign-off 1.6d). `signoff/pending` is empty.

| target | specification | measured | run (runs/) |
|---|---|---|---|
| clock, slow corner with 5% OCV | 7.5 ns | met: partition +1.077 ns, top +0.633 ns, flat +0.724 ns | partition sign-off 3, top sign-off 3 |
| hold, fast corner | 0 ns or more | partition +0.047 ns, top +0.073 ns, flat +0.106 ns | same |
| TDC capture | 2.4 ns late, 0.5 ns early | setup +4.379 ns, hold +0.662 ns (slow, flat) | top sign-off 3 |
| TDC clock pin to capture flops | 0.5 ns (target 0.15) | 0.009 ns (slow), 0.005 ns (fast) | top sign-off 3 |
| partition port budgets | half the period a side | worst margin +0.148 ns (top side), +2.344 ns (partition side) | top sign-off 3 |
| sustained photon rate | 8.3 Mcounts/s per channel | 8.333 | testbench workload run |
| window latency | 384 cycles at most | 312 | testbench latency run |
| outline | about 1.5:1 | 3,600 x 2,400.3 um (1.50:1) | top sign-off 3 |
| channels between partitions | 40 um at most | 39.84 um | top sign-off 3 |
| partition utilization | 52% | 50.6% | partition sign-off 2 |
| static IR drop, TDC supply | 2% | 0.042% | top sign-off 3 |
| static IR drop, top | 2% | 0.18% (fed at its TopMetal2 pins) | top sign-off 3 |
| static IR drop, partition | 1% of VDD | 0.03% (grid fed at its pins) | partition sign-off 2 |
| partition cells (estimate) | 16,000 | 21,695 (limit 32,000) | partition sign-off 3 |
| top cells (estimate) | 13,000 | 25,114 (limit 26,000) | top sign-off 3 |
| DRC and LVS, partition | clean | clean | partition sign-off 3 |
| DRC (extra rules included) and LVS, top | clean | clean | top sign-off 3 |
| power, top with its four partitions | | 153.9 mW (partitions 112.9 mW) | top sign-off 3 |
| mutants caught | 26 of 30 | 29 of 30 at both levels | top sign-off 3, partition sign-off 3 |
| scan shift | every chain | 4 partition chains, 8 top chains of 4,156 to 4,249 flops | top sign-off 3 |

RTL freeze is declared at commit fe6c969; the outline of 3,600 x 2,400.3 um then became a goal on
the die area in the top's configuration.

The size parameter (`PHOTONS_PER_SWEEP`) is 5 photons a sweep at both levels, where the trial
synthesis put the partition nearest its 16,000-cell estimate (run record "Trial synthesis"). The
sustained rate is then 5.21 Mcounts/s per channel. P = 8 and 10 remain reachable through the
parameter for a later speed grade.

## Open items

- Density rules were not run on either GDS, and neither has metal fill; fill is left to chip
  integration.
- The TDC figures rest on the views written from its data sheet (integration notes, section The
  TDC).

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and OpenROAD-flow-scripts' platform
for it (`$FLOW_HOME`), OpenROAD, KLayout, Verilator and Python 3.11, and the sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools and
the way each step calls them are listed in `tools/README.rst`; nothing outside `tools/` names them.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-test, generated cases, testbench with coverage and mutants, partition flow through placement with its checks, equivalence, early sign-off of both levels |
| `make corr_channel` | the partition from RTL to GDS and its timing views |
| `make coruh_corr` | the top from RTL to GDS |
| `make signoff` | both levels from a clean checkout, the sign-off of each and the project's own checks |
| `make cases` | regenerates the testbench programs from the reference model |
| `make pictures` | redraws the layout pictures in `doc/images` from the routed levels (needs ImageMagick's `convert`) |

`build/` is the build folder; a stage is redone when the content of its inputs changes.

The test command is `make ci`.
