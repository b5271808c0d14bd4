# Coruh-CORR

Coruh-CORR is the correlator of a four-channel photon-counting SPAD lidar receiver, in IHP SG13G2 at
133.33 MHz. Each photon, time-stamped by a TDC hard macro, is correlated against the laser's code at
1,024 quarter-chip lags in one of four identical partitions (`corr_channel_p8lp`, eight photons a
sweep), and after every integration window each channel's two strongest peaks leave as refined
64-bit range records. The top (`coruh_corr`) holds the TDC, the photon queues, the code server with
its two code RAMs, the peak refinement and the register port.

![Routed top](doc/images/coruh_corr_p8lp.png)

*The routed top, 3,703.68 x 2,472.12 um: four partitions around the spine, the TDC and its ring at
the west end, the two code RAMs beside the central channel (`make pictures-p8lp`).*

## Release 1.7.1

Release 1.7.1 is release 1.7's RTL laid out again, so that both levels route at every placer seed
of the check (run record "Placer seeds of release 1.7"). The partition places `peak_pick`'s
registers and the logic in front of them with two sites of padding a side, and the top's clock
stage plans its core reset tree past an inverter pair that the timing repair puts after a logic
inverter of the reset. Release 1.7 keeps release 1.6's data path, die, outline and pins, and mends
two faults at a core reset. The register `NO_CORE_RESET` (0x000C), set by software and cleared only
by `rst_n`, shows a core reset to a frame reader, since a `CONTROL` write held by the port through
the reset, or computed from a read made before it, restores `READ_CLEARS` (interface specification,
section Counter reads that clear). The flops that drive the RAMs' address, data and mask pins and
the code server's access registers have no reset, so a reset that meets a write edge can only cut
the write and never moves it to another word (specification, section Clocks, resets and modes). The
sign-off figures come from release 1.7.1's release run (commit a99a3c0), and the others from the
checks of that run's clean clone, whose layouts equal the working build's byte for byte.

Release 1.7.1 is not signed off. Both levels pass the sign-off, and every other target of `make
signoff-p8lp` passes but one: the proof of the spin against release 1.4's RTL (`make p8lp-equiv`)
fails, so `make signoff-p8lp` fails as a whole (open items, and row `p8lp-equiv` of
`signoff/pending`).

| target | specification or goal | release 1.7.1 | run |
|---|---|---|---|
| clock | 133.33 MHz (7.5 ns) | met at both levels, 7.5 ns | sign-off |
| setup slack, slow corner | 0 ns or more | partition +1.138 ns, top +1.021 ns | sign-off |
| setup slack, fast corner | 0 ns or more | partition +2.541 ns, top +2.534 ns | sign-off |
| hold slack, slow corner | 0 ns or more | partition +0.274 ns, top +0.275 ns | sign-off |
| hold slack, fast corner | 0 ns or more | partition +0.086 ns, top +0.088 ns | sign-off |
| flat timing across both levels | 0 ns or more | setup +1.019 ns (slow), hold +0.086 ns (fast) | flat timing, `make p8lp-checks` |
| port budgets | half the period a side | top side +0.455 ns, partition side +1.088 ns | `make p8lp-checks` |
| power, photon stream, sign-off | 72.23 mW a partition, 316.19 mW block (goals) | partition 57.59 mW, block 250.70 mW | sign-off, power window |
| static drop at the top, photon stream | 2% of the core's 3% | `VDD` 0.106%, `VSS` 0.111% | sign-off |
| static drop in the partition, photon stream | 1% of the core's 3% | `VDD` 0.035%, `VSS` 0.034% | sign-off |
| static drop, `VDD_TDC` | 2% | 0%, since the TDC's view carries no power (not a measurement) | sign-off |
| partition area and utilization | 52% | 649,125 um2 of cells, 52.2% | floorplan check, `make p8lp-checks` |
| cells, synthesized | 16,000 a partition, 13,000 top (estimates) | partition 22,201, top 18,119, 106,923 in all | synthesis |
| window latency | 384 cycles at most (333, and 342 for two closes in one sweep, as specified) | 333, 342 cycles | latency run |
| sustained photon rate | 8.3 Mcounts/s a channel | 8.333 Mcounts/s | workload run |
| scan | full scan, 8 chains at the top | 8 chains of 3,990 to 4,083 flops through the partitions' 4 each | scan shift of the routed netlist |
| coverage | 90% | partition 100% of lines, 99.3% of branches; top 99.3%, 98.3% | sign-off |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 28 and 15, top 29 and 15 | sign-off |
| mutants caught, the spin's own runs | 26 of 30, 14 of 20 in control logic | partition 27 and 15, top 28 and 15 | `make p8lp-bench-gates` |
| core reset in a frame, at a RAM write | no frame lost unseen, no other word written | `reset_frames` passes; 10 of 10 unit cases | `make p8lp-bench`, `make p8lp-reset-writes` |
| global-route overflow | none at 3 partition and 5 top seeds | none: partition 0, 0 and 0 tracks at seeds 1 to 3; top 0, 0, 0, 0 and 0 at seeds 1 to 5 | `make p8lp-seeds` |

## Releases

| release | commit | what it is | run record |
|---|---|---|---|
| 1.7.1 | a99a3c0 | release 1.7 laid out again: two sites of padding round `peak_pick`, the top's reset planning past repair inverter pairs; global route clean at every placer seed | "Placer seeds of release 1.7", section Release run |
| 1.7 | bd65f60 | core-reset mends: register `NO_CORE_RESET` for frame readers, no reset on the RAMs' address, data and mask flops | "Core reset of release 1.7", section Release run |
| 1.6 | a9a81b2 | power recovery: clock gates on each unit's own work, no accumulator access in an empty middle sweep | "Power recovery of speed grade 8", section Release run |
| 1.5 | 2e761ef | new base of speed grade 8: release 1.4's function with `READ_CLEARS` scanned, both levels laid out again on release 1.3's floorplan, power and drop over the photon stream | "New base of speed grade 8", section Release run |
| 1.4 | f965fab | ECO 2 on release 1.3: counter reads that clear, in metal and vias alone | "ECO 2", section Release run |
| 1.3 | cb36fa8 | speed grade 8: release 1.2's function at eight photons a sweep | "Speed grade 8", section Release run |
| 1.2 | 8423b4a | ECO 1 on release 1.1: a register write clears each event counter | "ECO 1", section Release run |
| 1.1 | 8f66beb | area and wiring recovery in the top's spine | "Release 1.1" |
| 1.0.1 | 093afaf | flat timing and timing views at each level's corner extraction, stand-alone hand-off SDC | "Release 1.0.1" |
| 1.0 | 2109335 | the block at five photons a sweep | "Release 1.0" |

Each earlier release, its figures and the items that it closed are in the release history in
`doc/`, which also holds the specification, the interface specification, the design review, the
verification plan and the integration notes. `runs/` keeps the table of runs and a record of each
run that decided something.

## Open items

- A core reset is placed between the RAM pin flops only in RTL unit benches, with `force` standing
  for the reset net's skew (`make p8lp-reset-writes`). No gate-level run with the routed reset
  tree's delays was made. A reset at the head copy's write edge leaves the new word in the copy and
  the old one in the RAM until the port performs the transfer again, which the benches do not
  reach.
- `reset_frames` fails on release 1.6 only because that release has no `NO_CORE_RESET`, and it runs
  from one start, so one phase of `reg_clk` against `clk`. It is not in the gate-level runs or the
  mutants of the spin's bench, and the sign-off's own bench neither sets nor reads the register.
  Software that writes `NO_CORE_RESET` from a value that it read before a reset could hide that
  reset, which the interface specification forbids rather than prevents.
- The sign-off does not search scan shift for crossings ("mode shift only shifts scan chains, and
  was not searched"), a `tool:` row in `signoff/pending`. The shift entry of the reset inputs names
  its six synchronizer flops, and a wrong name fails the check, but the sign-off looks for no other
  path from the reset inputs into a shifting flop. Our own `make p8lp-shift-resets` stands in: on
  release 1.7.1's top the reset inputs reach those six flops alone, and a flop's reset pin planted on
  `rst_n` fails it.
- Beyond the three partition seeds of the check, the partition went one track over its derated
  capacity at seed 5 of seeds 1 to 18, on a Metal4 edge at the doorway's west end beside
  `acc_ram2`'s corner, where the padding round `peak_pick` does not act. No mend was tried (run
  record "Placer seeds of release 1.7").
- Release 1.7.1's partition draws 2.44 mW more than release 1.7's in the stream (57.59 against
  55.15 mW), 2.34 mW of it in the clock tree: at the flow's seed the tree came out at 1,360
  buffers and 311 mm of wire against 1,215 and 286 mm. Over placer seeds 1 to 9 the padded
  partition's tree averaged 1,198 buffers against 1,243 without the padding, so the larger tree
  seems to come with the seed's placement rather than with the padding; the power of other seeds
  was not read. The goals hold.
- CI's clean clone has no locked limits beside it, so its lock check is not applicable there. The
  release runs apply it.
- ECO 1's and ECO 2's layout and metal-change scripts serve only releases 1.2 and 1.4, and the
  delivered build and CI do not use them. `flow/coruh_corr/eco1.tcl`, `flow/coruh_corr/eco2.tcl`,
  `scripts/eco2_cuts.py` and `scripts/eco_map.py` last ran in `make check-release-1-2` and
  `check-release-1-4`, which rebuilt releases 1.2 and 1.4 byte for byte in a clean clone of commit
  a13eb22 (run record "Core reset of release 1.7", section Release run). `scripts/mask_compare.py`
  with `eco2/masks.txt` last ran in release 1.4's release run, in a clone of commit fb4e176 (run
  record "ECO 2"). The RTL patches of `eco/`, `grade8/` and `eco2/` remain in the delivered sources.
- The spin is not signed off, because `make signoff-p8lp` fails on `make p8lp-equiv`. That target
  proves the spin's synthesized top against release 1.4's RTL with every partition and RAM pin
  compared in every cycle, and two changes made on purpose break that comparison. From release 1.6
  the code-bus repeaters hold their last beat between beats, and from release 1.7 the code RAMs'
  address, data and mask flops have no reset, so release 1.7.1 differs at a code RAM's address pin
  in the first cycle after reset. Compared only where the RAMs and partitions take those pins, the
  proof gave no answer within 2,333 s, because registers behind release 1.6's clock gates keep
  values that release 1.4 overwrites (run record "Sign-off misses of release 1.7.1"). The target
  last passed on release 1.5.
- The code-load and whole-run power studies, the memories' reading at their access counts and `make
  p8lp-gate-equiv` were not run on release 1.7 or 1.7.1.
- Design review rows P6 to P10 have their runs in the spin's own bench, each failing on its planted
  enable (`make p8lp-gate-faults`, all 15 caught in release 1.7.1's release run), and the locked
  bench passes on both final netlists.
- Release 1.6 is proved equal to release 1.5 only in part: 12 of 17 proofs of `make
  p8lp-gate-equiv` pass and 5 are undecided (the partition's two gates, its code-bus doorway,
  `channel_ctrl` with `peak_pick`, `code_server` with its RAMs, and the top as a whole), so the
  target fails. The skip differs at the accumulator RAM pins by design. Those rest on the bench
  runs that the verification plan names (section Equivalence of release 1.6).
- A stuck code-bus valid, left by a server enable without `code_valid`, passes every bench,
  because the partitions rewrite the same slot with the same beat. The skip of an empty sweep shows
  only at the RAM pins, so a mutant that disables it survives (partition survivor 108).
- Every clock gate also opens while its reset is asserted, and the enables take the reset as data,
  because the simulators start with the reset already low and would otherwise reset nothing behind
  a closed gate. The core reset's gate is therefore a kit OR cell in the RTL.
- The port-budget check read the first clock pin on a path and the slack summary's copy of the
  arrival until release 1.6, so the margins reported for releases 1.0 to 1.5 are wrong (release
  1.5's top side is +0.145 ns, not +1.526 ns; run record "Clock and timing reports of release 1.5").
- The 10 ps hold margin does not cover 65 output ports and one partition scan input of release
  1.5's top, whose flow-to-sign-off spread reaches 20.7 ps; the sign-off reads them with more slack
  than the flow. On release 1.6 it covers every endpoint in both modes (at most +7.5 ps at
  registers, +3.1 ps at ports, run record "Power recovery of speed grade 8").
- `make check-power-macro` also checks release 1.3's study pairs, so it did not run in release
  1.6's release run, where only release 1.6's pairs were checked.
- The spin's own runs are a bench of their own (`make p8lp-bench`, two design files of twelve runs
  and one), since the sign-off takes at most twelve runs and ECO 2's bench has twelve, so the
  sign-off's gate-level runs, coverage and mutants do not count them. `make p8lp-bench-gates` puts
  them through those checks in a study configuration of each level. Their short runs take 61 to
  73 s together, over the sign-off's 40 s guide, and the partition's configuration doubles the
  time-outs, since `wide_counters` on its final netlist, which stands in all four channels of the
  top's bench, took 1,125 s of the 1,200 s limit on an idle machine. Six survivors of ECO 2's
  second mutant draw have reasons rather than tests, and E14 is covered only as far as the pins
  allow (verification plan, section Checks of the new base).
- The sign-off gives the code RAMs about half the power of their access counts in the stream, and a
  quarter to a fifth over the whole run, and release 1.6's accumulator RAMs 82% of it in the stream.
  The cause was inferred, not confirmed (run record "Power split of speed grade 8"). The access
  reading itself infers joint enable states from each pin's duty.
- The grade has 106,923 synthesized cells at release 1.7.1 against the requirements' estimate of
  about 77,000.
- The size parameter accepts 4 to 10 photons a sweep, not the 4 to 12 of the requirements, because
  the code server loads no more than 10 a channel in a sweep (specification, section Code-server
  budget and the size parameter).
- No run rewrites the code after a scan shift and then sweeps with it (design review G2 and A5). No
  test patterns were generated, and release 1.4's `READ_CLEARS` flop is outside the chains (E6).
- Density rules were not run on either GDS, and neither has metal fill. The release runs' DRC
  leaves out the kit's extra rules at this size, as the sign-off does.
- The TDC figures, and the rule that it stamps the first hit of a cycle on each channel, rest on
  the views written from its data sheet (integration notes).
- The spares' reach at the top is up to 973 um in the channels and corridor, which hold no group,
  and 276 um in the repeater regions. In the partition it is 157 um (release 1.7.1's release run,
  `make p8lp-spare-reach`). No check looks at the doorway pin row, the corridor or the repeater
  regions beyond the global route that they serve.
- The top of releases 1.1 and 1.2 overflows at two of five placer seeds (1 and 9 tracks at the west
  corner of `code_ram1`'s pin edge, `signoff/pending`), and the tops up to release 1.4 hold two
  shapes at each supply pin place (integration notes, section Supplies).
- A clearing read cut by `reg_rst_n` loses that frame's count, as specified (design review E1 and
  E7). Releases 1.2 and 1.3 leave the events between a read and the next write clear in no frame
  (B7).
- The sign-off's corner extraction scales one nominal extraction's capacitance by 1.12 and 0.88
  with the same resistance. On release 1.5 the flow read slow setup up to 49 ps worse than the
  sign-off, and the 10 ps hold margin rests on release 1.3's layouts in functional mode alone (run
  record "Flow parasitics and hold margin").
- `make signoff-p8` and `make signoff-eco2` were last run for release 1.4.
- A few items of the project's checks have no planted fault of their own, and the port-budget check
  only prints ports without a timed path. The mutants that no test kills are listed in the
  verification plan, and none was proved equivalent.
- The register-port reset and the core reset are timed by a maximum delay alone, with no port
  budget.

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and OpenROAD-flow-scripts' platform
for it (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3.11, ImageMagick's `convert` for the
pictures, and `signoff`, the project's sign-off command, which judges every result. The synthesis,
layout, simulation and equivalence tools and the way each step calls them are listed in
`tools/README.rst`, and nothing outside `tools/` names them.

The spin's targets build release 1.7.1 (`LP_RELEASE=1.7`, release 1.7's RTL with release
1.7.1's layout settings); release 1.7's own layout builds from its commit, bd65f60. With
`LP_RELEASE=1.6` they build release 1.6's sources, and with `LP_RELEASE=1.5` release 1.5 as it was
released.

| command | what it does |
|---|---|
| `make ci` | the landing checks, on the spin's two levels: model self-test, generated cases, the size checks on the spin's copy (`make p8lp-bench-sizes`), the sign-off's testbench with mutants and coverage at each level (`make ci-p8lp ci-p8lp-partition`), the spin's own runs, short (`make p8lp-bench LP_BENCH=short`), the unit benches of a core reset at the RAM write edges (`make p8lp-reset-writes`), the partition through placement with its placement, floorplan and scan checks (`make ci-flow-p8lp check-floorplan-p8lp`), the proof of its placed netlist against the RTL (`make equiv-corr_channel_p8lp`), the early sign-off of the placed partition and of the top's netlist, synthesized after the partition's full layout (`make early-p8lp`), and the top's reset planning on its planted case (`make p8lp-reset-planning`) |
| `make signoff-p8lp` | the spin's two levels from a clean checkout, the sign-off of each, the route at several placer seeds, the project's checks (`make p8lp-checks`, with the spin's own runs, `make p8lp-bench`) and the proof against ECO 2's RTL (`make p8lp-equiv`) |
| `make p8lp-gate-equiv` | the spin's synthesized levels and changed units against release 1.5's RTL in the equivalence checker; it fails while a proof is undecided, as five were on release 1.6 (verification plan, section Equivalence of release 1.6); not run on releases 1.7 and 1.7.1 |
| `make handoff-p8lp` | after `make signoff-p8lp`: the spin's views in `build/handoff_p8lp`, checked, with a manifest and the supply pin comparison |
| `make check-release-1-2` to `check-release-1-5` | rebuild releases 1.2 to 1.5 and compare their DEF, netlist and GDS byte for byte with those of their release runs (`runs/release_1_*.sha256`) |
| `make power-studies`, `power-split-p8`, `hold-buffers` | the study runs of power (each top's partition figure written by `make power-macro`, checked by `make check-power-macro`), release 1.3's power split and the hold buffers of both grades' layouts, for their run records |
| `make power-access`, `power-split`, `power-keep-1-5` | the spin's power with the memories at their access counts against the goals, its split against releases 1.3 and 1.5 in the stream, the code load and the whole run, and the copy of release 1.5's reports that the split reads (run record "Power reporting of the spin"); `make power-faults` plants their bad inputs |
| `make rc-fit`, `hold-spread` | the layer R and C fit and the hold spread on release 1.3's layouts (run record "Flow parasitics and hold margin") |
| `make signoff-p8`, `p8-checks`, `handoff-p8` | release 1.3: both levels, their sign-off and the project's checks, and the hand-off in `build/handoff_p8` |
| `make signoff-eco2`, `handoff-eco2` | release 1.4: release 1.3's two levels and ECO 2, their sign-off and checks, and the hand-off in `build/handoff_eco2` |
| `make signoff`, `eco1`, `handoff` | release 1.2: both levels at five photons and ECO 1, their sign-off and checks, and the hand-off in `build/handoff` |
| `make corr_channel`, `coruh_corr` | the five-photon partition and top from RTL to GDS |
| `make cases` | regenerates the testbench programs from the reference model |
| `make pictures-p8lp`, `pictures`, `congestion-pictures` | redraws the layout pictures of the spin and of release 1.2, and release 1.2's global-route congestion maps, in `doc/images` |

CI runs the three benches beside the other steps. In a clean clone of commit 5e518f0 with an empty
home folder, `.ci/run` passed its 14 steps in 21 minutes 36 seconds, over the 20 minutes that CI
aims at. The top's bench with mutants and coverage took 21 minutes 35 seconds of it, the spin's
own runs 14 minutes 14 seconds, and the other steps 8 minutes 15 seconds together. At 48568d2 the
top's bench took 18 minutes 9 seconds. Its runs did not change since, but the spin's peak_shapes
run grew and a one-thread layout check ran beside the first 7 minutes, and which of the two cost
the time was not measured. The spin's partition is hardened at eight photons a sweep, so its copy elaborates at that
size alone, and the size checks require sizes 4 and 10 to stop at that check and 3 and 11 at the
range check. The elaboration at 4 and 10 is left to release 1.2's RTL (`make bench-sizes`). Release
1.2's flow, equivalence, floorplan, early and bench steps and the benches of ECO 1, speed grade 8
and ECO 2 last ran in CI at commit b1a58a3, where CI passed. Their make targets are kept and were
not run since.

`build/` is the build folder, and a stage is redone when the content of its inputs changes.
`SIGNOFF_JOBS` sets the sign-off's parallel jobs and `THREADS` each tool's threads, so that the
two together stay within the machine's cores. With `make -j3` the partition's sign-off runs beside
the top's layout (run times in the release history).

The test command is `make ci`.
