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

*The routed top (3,400.32 x 2,268.00 um): four partitions around the spine, the TDC and its ring at
the west end, the two code RAMs stacked beside the central channel.*

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
review of the plan in `doc/design_review.rst`, the testbench runs in `doc/verification.rst` and
what chip integration receives in `doc/integration.rst`. `runs/` keeps the table of runs and a
record of each one that decided something.

## Status

**Not yet signed off at five photons.** The size parameter went from 8 to 5 photons a sweep
(commit a2bfa7c, where RTL freeze is declared again, because the requirements' size rule puts the
partition nearest its planned 16,000 cells there), and both outlines were derived again from it
(run record "Closure at five photons"). At eight photons both levels gave SIGNOFF PASS in a clean
checkout of commit 9a71199 (run record "Sign-off of both levels from a clean checkout"). The
figures below are from the working build of commit 693ff3e unless the run column says otherwise;
the run table in `runs/runs.rst` and `signoff/pending` give what has and has not passed since.

| target | specification | measured | run (runs/) |
|---|---|---|---|
| clock, slow corner | 7.5 ns | router's timing after ECO: partition +1.171 ns, top +0.818 ns | closure at five photons, 693ff3e |
| hold, fast corner | 0 ns or more | partition +0.050 ns, top +0.092 ns | same |
| TDC clock pin to capture flops | 0.5 ns (target 0.15) | 0.008 ns (slow), 0.004 ns (fast) | same |
| partition port budgets | half the period a side | worst margin +0.580 ns (top side, reset into channel 0), +2.095 ns (partition side) | same |
| sustained photon rate | 5.2 Mcounts/s per channel | 5.208 | testbench workload run, 76a38ea |
| window latency | 384 cycles at most | 312 | testbench latency run, 76a38ea |
| outline | about 1.5:1 | 3,400.32 x 2,268.00 um (1.4993:1) | closure at five photons, 693ff3e |
| channels between partitions | 40 um at most | 40 um | same |
| partition utilization | 52% | 52.2% | same |
| global-route overflow | none | partition none; top 3 tracks over the derated capacity on 3 edges, none short of tracks | same |
| partition cells (estimate) | 16,000 | 16,865 synthesized (limit 32,000) | trial synthesis, five photons |
| top cells (estimate) | 13,000 | 25,123 synthesized (limit 26,000) | same |
| all cells (estimate) | about 77,000 | 92,583 synthesized | same |
| router DRC | clean | clean at both levels | closure at five photons |
| mutants caught | 26 of 30 | 28 of 30 at the top, 29 of 30 in the partition | testbench, 76a38ea |
| coverage | | 99.5% of lines, 98.8% of branches (top) | testbench, 76a38ea |

The outline of 3,400.32 x 2,268.00 um is the die-area goal in the top's configuration
(specification, section Top outline and spine).

The size parameter (`PHOTONS_PER_SWEEP`) is 5 photons a sweep at both levels, where the trial
synthesis put the partition nearest its 16,000-cell estimate (run record "Trial synthesis"). The
sustained rate is then 5.21 Mcounts/s per channel. P = 8 and 10 remain reachable through the
parameter for a later speed grade; the design accepts 4 to 10, not the 4 to 12 of the
requirements, because the code server can load no more than 10 photons a channel in a sweep
(specification, section Code-server budget and the size parameter). The top does not pass the
parameter to the partitions, so both must be built with the same default.

## Open items

- The whole sign-off and the project's checks through `make signoff` in a clean checkout have not
  run at five photons; `signoff/pending` lists the figures that are not yet recorded.
- The top's global route ends with 3 tracks over the router's derated capacity on 3 gcell edges in
  the code server's strip, none of them short of tracks (run record "Closure at five photons").
- Density rules were not run on either GDS, and neither has metal fill; fill is left to chip
  integration.
- The TDC figures rest on the views written from its data sheet (integration notes, section The
  TDC), and so does the rule that the TDC reports the first hit of a cycle on each channel with
  no dead time across a clock edge.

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
