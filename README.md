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

**Release 1.0 is commit 2109335.** A clean checkout of it gave SIGNOFF PASS at both levels with
the release bars (`make signoff SIGNOFF_FLAGS=--release`), every project check passed, and
`make handoff` built and checked every view for chip integration (run record "Release 1.0"). The
figures it compared were recorded by `make signoff` with `--record` in a clean checkout of commit
6bc9c6d, whose layouts are the same (run record "Sign-off at five photons from a clean
checkout"). The size parameter went from 8 to 5 photons a sweep at commit a2bfa7c,
where RTL freeze is declared again, because the requirements' size rule puts the partition nearest
its planned 16,000 cells there. Both outlines were derived again from it (run record "Closure at
five photons"). The figures below are from the recording run of 6bc9c6d unless the run column says otherwise; the
release run repeated them within the record check's bounds.

| target | specification | measured | run (runs/), commit |
|---|---|---|---|
| clock, slow corner | 7.5 ns | sign-off setup slack: partition +1.164 ns, top +0.781 ns (top with the partitions' views); flat +0.803 ns | clean sign-off at five photons, 6bc9c6d |
| hold | 0 ns or more | partition +0.033 ns, top +0.094 ns, flat +0.104 ns (all fast corner) | same |
| TDC capture | next edge | setup +4.388 ns (slow), hold +0.512 ns (fast), flat | same |
| TDC clock pin to capture flops | 0.5 ns (target 0.15) | 0.005 ns (slow), 0.003 ns (fast) | same; the fast figure from the finish stage of release 1.0, 2109335 |
| partition port budgets | half the period a side | worst margin +0.758 ns (top side, reset into channel 3), +2.144 ns (partition side) | same |
| static drop | 3% core, 2% TDC supply | top 0.150%, partition 0.030%, VDD_TDC 0.043% | same |
| power | | top 142.4 mW, of which 102.2 mW in its blocks (partitions, code RAMs, TDC); partition alone 25.5 mW | same; the blocks' share from the sign-off of release 1.0, 2109335 |
| sustained photon rate | 5.2 Mcounts/s per channel | 5.208 | same (testbench workload run) |
| window latency | 384 cycles at most | 312 | same (testbench latency run) |
| outline | about 1.5:1, die-area goal | 3,400.32 x 2,268.00 um (1.4993:1), 7,711,926 um2 | same |
| channels between partitions | 40 um at most | 39.84 um | same |
| partition utilization | 52% | 52.2% | closure at five photons, f5ffad7 |
| global-route overflow | none | none at either level | closure at five photons, f5ffad7 and 6bc9c6d |
| DRC, LVS | clean | clean at both levels, the strict antenna deck too | clean sign-off at five photons, 6bc9c6d |
| partition cells | 16,000 (estimate) | 16,861 synthesized | same |
| top cells | 13,000 (estimate) | 25,116 synthesized | same |
| all cells | about 77,000 | 92,560 synthesized (87,473 logic cells after layout) | same |
| mutants caught | | 93.3% at the top, 96.7% in the partition | same |
| coverage | | 99.5% of lines, 98.8% of branches (top) | sign-off of release 1.0, 2109335 |

The layout pictures and the congestion maps in `doc/images` are drawn from the layout of 6bc9c6d
(`make pictures congestion-pictures`).

The size parameter (`PHOTONS_PER_SWEEP`) is 5 photons a sweep at both levels, where the trial
synthesis put the partition nearest its 16,000-cell estimate (run record "Trial synthesis"). The
sustained rate is then 5.21 Mcounts/s per channel. P = 8 and 10 remain reachable through the
parameter for a later speed grade. The design accepts 4 to 10, not the 4 to 12 of the
requirements, because the code server can load no more than 10 photons a channel in a sweep
(specification, section Code-server budget and the size parameter); this is a known limit. The top
does not pass the parameter to the partitions, so both must be built with the same default.

## Closed

- Closure at five photons: the partition at 52.2% by the specification's measure, both global
  routes without overflow, the top's reset into the partitions within its port budget, the
  die-area goal and the outline derived again (run record "Closure at five photons").
- The hand-off views of both levels, their checks and the manifest (`make handoff`), and the
  integration notes.
- TDC hits on one channel in consecutive cycles at every fraction, and several in one cycle, in
  the testbench and the generated cases, against the rule in the specification (verification
  plan, hit_pairs).

## Open items

- Density rules were not run on either GDS, and neither has metal fill; fill is left to chip
  integration. The release run's DRC also left out the kit's extra rules, as the sign-off does at
  a release of this size; they passed at both levels in the recording run on the same layouts.
- The TDC figures rest on the views written from its data sheet (integration notes), and so does
  the rule that the TDC stamps the first hit of a cycle on each channel, loses later hits in the
  same cycle and has no dead time across a clock edge.
- The top's global route is clean at the placer's default seed, but three seeds gave 0, 0 and 1
  tracks over the derated capacity (run record "Closure at five photons"), so a change to the
  code server or its RAMs may bring overflow back.
- Flat timing reads each level's nominal flow SPEF at both corners, and the timing views of both
  levels are written from it too; the hand-off's SPEF files are the sign-off's corner extractions.
- Mutants that no test kills (four at each level) are listed in the verification plan; none was
  proved equivalent.
- The register-port reset and the core reset are timed by a maximum delay alone, with no port
  budget.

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
| `make handoff` | after `make signoff`: the views for chip integration in `build/handoff`, checked, with a manifest |
| `make cases` | regenerates the testbench programs from the reference model |
| `make pictures` | redraws the layout pictures in `doc/images` from the routed levels (needs ImageMagick's `convert`) |
| `make congestion-pictures` | redraws the global-route congestion maps in `doc/images` |

`build/` is the build folder; a stage is redone when the content of its inputs changes.

The test command is `make ci`.
