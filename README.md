# Coruh-CORR

Coruh-CORR is the correlator of a four-channel photon-counting SPAD lidar receiver, in IHP SG13G2 at
133.33 MHz. The laser is keyed by a binary code of up to 32,767 chips that repeats without gaps.
Each photon's arrival, time-stamped by a TDC hard macro to 1/32 of a chip, is correlated against
the code at 1,024 quarter-chip lags (288 m) in one of four identical partitions (`corr_channel`).
At the end of each integration window every channel reports its two strongest peaks, which a shared
unit refines to 1/64 lag and sends out as 64-bit range records. The top level (`coruh_corr`) holds
the TDC, the photon queues, the code server with its two code RAMs, the peak refinement and the
register port; each partition holds four accumulator RAMs.

![Routed partition](doc/images/corr_channel.png)

*The routed partition (1,760 x 971 um): four accumulator RAMs in the corners, the doorway with its
256 pins in the middle of the south edge.*

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
review of the plan in `doc/design_review.rst`, the testbench runs in `doc/verification.rst` and
what chip integration receives in `doc/integration.rst`. `runs/` keeps the table of runs and a
record of each one that decided something.

## Status

**The design is not signed off.** Both levels have been taken to a routed database and GDS and
through the sign-off command; the open items are listed below and in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| clock | 7.5 ns (133.33 MHz) | met, partition +1.077 ns setup, +0.047 ns hold | partition sign-off 1 (c9c81fa) |
| sustained photon rate | 8.3 Mcounts/s per channel | 8.333 | testbench workload run |
| window latency | 384 cycles at most | 312 | testbench latency run |
| partition cells (estimate) | 16,000 | 21,695 (limit 32,000) | partition sign-off 1 |
| top cells (estimate) | 13,000 | about 25,000 with the partitions as black boxes (limit 26,000) | trial synthesis |
| partition utilization | 52% | 50.6% after routing | partition sign-off 1 |
| static IR drop, partition | 1% of VDD | 0.03% (grid fed at its pins) | partition sign-off 1 |
| partition DRC, LVS | clean | clean | partition sign-off 1 |

## Open items

- Mutants: the testbench catches 22 to 23 of 30 drawn mutants (the bar is 26); the survivors sit
  mostly in the peak picking around saturated runs.
- The top level's whole sign-off, flat timing across both levels and the TDC checks.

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

`build/` is the build folder; a stage is redone when the content of its inputs changes.

The test command is `make ci`.
