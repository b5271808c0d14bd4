====
Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner (ns), hold
is the worst hold slack (ns), overflow is global-route overflow in gcell edges, area is the
standard-cell area in um2 (macros excluded). A dash means the run did not reach that figure.

RTL freeze: commit fe6c969 at eight photons, declared again at commit a2bfa7c, which set the size
parameter to five photons by the size rule of the requirements, and again at commit b926529, which
ends the area recovery of the top (code server, ``echo_out`` and ``peak_refine``). The runs from
partition sign-off 2 to top sign-off 3 are on the first frozen RTL, those from the trial synthesis
at five photons to release 1.0.1 on the second, and those from the area recovery on the third.
Speed grade 8's RTL, release 1.2's with ECO 1's patch and the grade's patch, is frozen at commit
20a7d85, whose recording run was its first full pass and called for no change of RTL; the grade's
patch has not changed since commit f68f503.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, P = 4 to 10
     - db982f6
     - corr_channel
     - synthesis
     - +0.04 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 483,490
     - `Trial synthesis <trial_synthesis.rst>`_
   * - trial synthesis
     - db982f6
     - coruh_corr
     - synthesis
     - +0.02 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 740,050
     - `Trial synthesis <trial_synthesis.rst>`_
   * - first placement
     - e186d33
     - corr_channel
     - placement
     - +0.81 (ideal clock)
     - 0
     - \-
     - 2 edges
     - \-
     - 579,806 with scan
     - `First placement <first_placement.rst>`_
   * - first placement
     - e186d33
     - coruh_corr
     - placement
     - -3.04 (scan ports), +0.11 without
     - \-
     - \-
     - 0.0% over 100%
     - \-
     - \-
     - `First placement <first_placement.rst>`_
   * - partition sign-off 1
     - c9c81fa
     - corr_channel
     - GDS, sign-off
     - +1.077
     - 0
     - +0.047
     - 0
     - 0
     - 641,759
     - `Partition: first whole sign-off <partition_signoff_1.rst>`_
   * - partition sign-off 2
     - c9c81fa
     - corr_channel
     - SIGNOFF PASS
     - +1.077
     - 0
     - +0.047
     - 0
     - 0
     - 641,759
     - `Partition: SIGNOFF PASS <partition_signoff_2.rst>`_
   * - top sign-off 1
     - 491d8c6
     - coruh_corr
     - GDS, sign-off (record missing)
     - +0.651
     - 0
     - +0.100
     - 7,867 tracks at global route, router clean
     - 0
     - 705,600
     - `Top: first whole sign-off <top_signoff_1.rst>`_
   * - top sign-off 2
     - c4b5ee5
     - coruh_corr
     - GDS, sign-off in a clean checkout (record written; only the pending row failed)
     - +0.633
     - 0
     - +0.073
     - 4,121 tracks at global route, router clean
     - 0
     - 711,822
     - `Sign-off of both levels from a clean checkout <clean_signoff.rst>`_
   * - partition sign-off 3
     - 9a71199
     - corr_channel
     - SIGNOFF PASS (make signoff, clean checkout)
     - +1.077
     - 0
     - +0.047
     - 0
     - 0
     - 641,759
     - `Sign-off of both levels from a clean checkout <clean_signoff.rst>`_
   * - top sign-off 3
     - 9a71199
     - coruh_corr
     - SIGNOFF PASS (make signoff, clean checkout)
     - +0.633
     - 0
     - +0.073
     - 4,121 tracks at global route, router clean
     - 0
     - 711,822
     - `Sign-off of both levels from a clean checkout <clean_signoff.rst>`_
   * - trial synthesis, P = 5
     - a2bfa7c
     - corr_channel
     - synthesis
     - +0.01 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 747,176 with RAMs
     - `Trial synthesis <trial_synthesis.rst>`_
   * - partition closure, P = 5
     - f5ffad7
     - corr_channel
     - GDS, timing views
     - +1.171 (router)
     - 0
     - +0.050
     - 0
     - 0 (router)
     - 488,012
     - `Closure at five photons <closure_p5.rst>`_
   * - top closure, first outline at P = 5
     - f5ffad7 with try 1 of the record
     - coruh_corr
     - global route, stopped
     - +0.363 (tree)
     - 0
     - \-
     - router stopped (GRT-0116)
     - \-
     - \-
     - `Closure at five photons <closure_p5.rst>`_
   * - top closure, last layout at P = 5
     - a653dee
     - coruh_corr
     - GDS
     - +0.818 (router)
     - 0
     - +0.092
     - 3 tracks over derated capacity, none short
     - 0 (router)
     - 697,089
     - `Closure at five photons <closure_p5.rst>`_
   * - top closure, last overflow (try 22)
     - 8764c0c
     - coruh_corr
     - GDS
     - +1.060 (router)
     - 0
     - +0.056
     - 0
     - 0 (router)
     - 701,008
     - `Closure at five photons <closure_p5.rst>`_
   * - clean checkout at P = 5, first try
     - 8764c0c
     - both
     - partition SIGNOFF PASS; stopped in the port-budget check (top side -0.162 ns)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `Sign-off at five photons from a clean checkout <clean_signoff_p5.rst>`_
   * - top closure, reset gates and TDC obstructions (try 25)
     - 6bc9c6d
     - coruh_corr
     - GDS
     - +0.845 (router)
     - 0
     - +0.113
     - 0
     - 0 (router)
     - 698,090
     - `Closure at five photons <closure_p5.rst>`_
   * - partition sign-off at P = 5, clean checkout, --record
     - 6bc9c6d
     - corr_channel
     - SIGNOFF PASS
     - +1.164
     - 0
     - +0.033
     - 0
     - 0
     - 488,012
     - `Sign-off at five photons from a clean checkout <clean_signoff_p5.rst>`_
   * - top sign-off at P = 5, clean checkout, --record
     - 6bc9c6d
     - coruh_corr
     - SIGNOFF PASS
     - +0.781
     - 0
     - +0.094
     - 0
     - 0
     - 698,090
     - `Sign-off at five photons from a clean checkout <clean_signoff_p5.rst>`_
   * - release 1.0, partition, clean checkout, --release
     - 2109335
     - corr_channel
     - SIGNOFF PASS
     - +1.164
     - 0
     - +0.033
     - 0
     - 0
     - 488,012
     - `Release 1.0 <release_1_0.rst>`_
   * - release 1.0, top, clean checkout, --release, make handoff
     - 2109335
     - coruh_corr
     - SIGNOFF PASS, hand-off built and checked
     - +0.781
     - 0
     - +0.094
     - 0
     - 0
     - 698,090
     - `Release 1.0 <release_1_0.rst>`_
   * - project checks of release 1.0 in the layout tool, planted faults
     - 2109335 (layouts)
     - both
     - project checks
     - +0.803 (flat)
     - 0
     - +0.104 (flat)
     - \-
     - \-
     - \-
     - `Project checks in the layout tool <checks_layout_tool.rst>`_
   * - flat timing and port budgets with the corner extraction, release 1.0 layouts
     - 00bedb5 (checks), 2109335 (layouts)
     - both
     - project checks
     - +0.776 (flat)
     - 0
     - +0.082 (flat)
     - \-
     - \-
     - \-
     - `Flat timing with corner parasitics <corner_parasitics.rst>`_
   * - release 1.0.1 recording run, partition, clean checkout, --record
     - f7d2d03
     - corr_channel
     - SIGNOFF PASS
     - +1.164
     - 0
     - +0.033
     - 0
     - 0
     - 488,012
     - `Release 1.0.1 <release_1_0_1.rst>`_
   * - release 1.0.1 recording run, top, clean checkout, --record
     - f7d2d03
     - coruh_corr
     - SIGNOFF PASS, every project check and planted fault as expected
     - +0.894
     - 0
     - +0.101
     - 0
     - 0
     - 702,378
     - `Release 1.0.1 <release_1_0_1.rst>`_
   * - release 1.0.1, partition, clean checkout, --release
     - 093afaf
     - corr_channel
     - SIGNOFF PASS
     - +1.164
     - 0
     - +0.033
     - 0
     - 0
     - 488,012
     - `Release 1.0.1 <release_1_0_1.rst>`_
   * - release 1.0.1, top, clean checkout, --release, make handoff
     - 093afaf
     - coruh_corr
     - SIGNOFF PASS, hand-off built and checked
     - +0.894
     - 0
     - +0.101
     - 0
     - 0
     - 702,378
     - `Release 1.0.1 <release_1_0_1.rst>`_
   * - area recovery, top layout of the new RTL at five placer seeds, four settings
     - 145365e to 96cdee8
     - coruh_corr
     - global route
     - +0.68 to +1.26
     - 0
     - \-
     - 0, 1, 0, 0, 9 (kept setting)
     - \-
     - \-
     - `Area and wiring recovery in the spine <area_recovery.rst>`_
   * - area recovery recording run, partition, clean checkout, --record
     - a0f5fd0
     - corr_channel
     - SIGNOFF PASS
     - +1.164
     - 0
     - +0.033
     - 0
     - 0
     - 488,012
     - `Area and wiring recovery in the spine <area_recovery.rst>`_
   * - area recovery recording run, top, clean checkout, --record
     - a0f5fd0
     - coruh_corr
     - SIGNOFF PASS, every project check and planted fault as expected
     - +0.943
     - 0
     - +0.109
     - 0
     - 0
     - 562,528
     - `Area and wiring recovery in the spine <area_recovery.rst>`_
   * - release 1.1, partition, clean checkout, --release
     - 8f66beb
     - corr_channel
     - SIGNOFF PASS
     - +1.164
     - 0
     - +0.033
     - 0
     - 0
     - 488,012
     - `Release 1.1 <release_1_1.rst>`_
   * - release 1.1, top, clean checkout, --release, make handoff
     - 8f66beb
     - coruh_corr
     - SIGNOFF PASS, hand-off built and checked
     - +0.943
     - 0
     - +0.109
     - 0
     - 0
     - 562,528
     - `Release 1.1 <release_1_1.rst>`_
   * - ECO 1, clean checkout, --record (both levels rebuilt and signed off as well)
     - cf27f72
     - coruh_corr_eco1
     - SIGNOFF PASS at all three configurations, frozen 6 of 6
     - +0.941
     - 0
     - +0.107
     - 0
     - 0
     - 566,924
     - `ECO 1 <eco1.rst>`_
   * - release 1.2, clean checkout, --release, make handoff (both levels rebuilt and signed off as well)
     - 8423b4a
     - coruh_corr_eco1
     - SIGNOFF PASS at all three configurations, frozen 6 of 6, hand-off built and checked
     - +0.941
     - 0
     - +0.107
     - 0
     - 0
     - 566,924
     - `ECO 1 <eco1.rst>`_
   * - release 1.2 rebuilt, make check-release-1-2 from an empty build
     - 696cec9
     - all three
     - GDS of each; the nine DEF, netlist and GDS files equal release 1.2's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Release 1.2 rebuilt <rebuild_1_2.rst>`_
   * - release 1.2 rebuilt on main, make check-release-1-2 from an empty build
     - 8f644ad with c294150, dc13f0a, 696cec9
     - all three
     - GDS of each; the nine DEF, netlist and GDS files equal release 1.2's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Release 1.2 rebuilt <rebuild_1_2.rst>`_
   * - ECO 1 with the new hold goal, in the build of 696cec9 (partition signed off as well)
     - 7fdc0e5
     - coruh_corr_eco1
     - SIGNOFF PASS at the partition and ECO 1, goals 7 of 7
     - +0.941
     - 0
     - +0.107
     - \-
     - 0
     - 566,924
     - `Release 1.2 rebuilt <rebuild_1_2.rst>`_
   * - speed grade 8, flow build, make p8-seeds at seeds 1 to 3
     - 9de8ccb
     - corr_channel_p8
     - finish
     - +1.055
     - 0
     - +0.092
     - 0, 0, 0
     - 0
     - 646,447
     - `Speed grade 8 <speed_grade_8.rst>`_
   * - speed grade 8, flow build, make p8-seeds at seeds 1 to 5
     - 9de8ccb
     - coruh_corr_p8
     - finish
     - +1.020
     - 0
     - +0.104
     - 0, 0, 0, 0, 0
     - 0
     - 580,038
     - `Speed grade 8 <speed_grade_8.rst>`_
   * - speed grade 8, partition sign-off of the flow build
     - 9de8ccb
     - corr_channel_p8
     - SIGNOFF FAIL on the record check alone (no recorded figures yet), 28 checks passed
     - +1.012
     - 0
     - +0.081
     - \-
     - 0
     - 646,447
     - `Speed grade 8 <speed_grade_8.rst>`_
   * - speed grade 8, top sign-off of the flow build
     - 9de8ccb
     - coruh_corr_p8
     - SIGNOFF FAIL on the record check and on the levels check (the partition's FAIL), 29 checks and 3 goals passed
     - +1.013
     - 0
     - +0.088
     - \-
     - 0
     - 580,038
     - `Speed grade 8 <speed_grade_8.rst>`_
   * - speed grade 8, first sign-off, no --record
     - 47f7b2a
     - corr_channel_p8
     - SIGNOFF FAIL on record alone (no row yet)
     - +1.012
     - 0
     - +0.081
     - 0
     - 0
     - 646,447
     - `Project checks on speed grade 8 <checks_p8.rst>`_
   * - speed grade 8, first sign-off, no --record
     - 47f7b2a
     - coruh_corr_p8
     - SIGNOFF FAIL on record and levels, project checks and hand-off passed
     - +1.013
     - 0
     - +0.088
     - 0
     - 0
     - 580,038
     - `Project checks on speed grade 8 <checks_p8.rst>`_
   * - speed grade 8, recording run, clean checkout, make check-release-1-2 and --record
     - 20a7d85
     - corr_channel_p8
     - SIGNOFF PASS, 27 checks
     - +1.012
     - 0
     - +0.081
     - 0
     - 0
     - 646,447
     - `Speed grade 8 <speed_grade_8.rst>`_
   * - speed grade 8, recording run, clean checkout, --record
     - 20a7d85
     - coruh_corr_p8
     - SIGNOFF PASS, 29 checks, goals 3 of 3
     - +1.013
     - 0
     - +0.088
     - 0
     - 0
     - 580,038
     - `Speed grade 8 <speed_grade_8.rst>`_
   * - release 1.3, release run, clean checkout, make check-release-1-2, --release, make handoff-p8
     - cb36fa8
     - corr_channel_p8
     - SIGNOFF PASS, record 17 of 17
     - +1.012
     - 0
     - +0.081
     - 0
     - 0
     - 646,447
     - `Speed grade 8 <speed_grade_8.rst>`_
   * - release 1.3, release run, clean checkout, --release
     - cb36fa8
     - coruh_corr_p8
     - SIGNOFF PASS, record 18 of 18, goals 3 of 3, hand-off checked
     - +1.013
     - 0
     - +0.088
     - 0
     - 0
     - 580,038
     - `Speed grade 8 <speed_grade_8.rst>`_

   * - flat timing of release 1.3 with the port reference picked after the parasitics
     - 48b20ec
     - coruh_corr_p8
     - flat timing, make top-timing, planted faults
     - +1.011
     - 0
     - +0.061
     - \-
     - \-
     - \-
     - `Flat timing's reference for the ports <flat_reference.rst>`_
   * - release 1.3 rebuilt, make check-release-1-3 from empty level folders
     - 5c85b4f
     - corr_channel_p8, coruh_corr_p8
     - six routed files equal release 1.3's, planted byte caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO 2 <eco2.rst>`_
   * - ECO 2, first cut table (copies at their loads' mean place), a script state that b5ec165 replaced
     - \-
     - coruh_corr_p8_eco2
     - ECO stage, router's extraction
     - +0.124
     - 0
     - +0.104
     - \-
     - 0
     - 580,038
     - `ECO 2 <eco2.rst>`_
   * - ECO 2, copied buffers and copies at the gates they copy
     - b5ec165
     - coruh_corr_p8_eco2
     - ECO stage, router's extraction
     - +1.020
     - 0
     - +0.104
     - \-
     - 0
     - 580,038
     - `ECO 2 <eco2.rst>`_
   * - ECO 2, sign-off of the working build and make eco2-checks
     - 255b623
     - coruh_corr_p8_eco2
     - SIGNOFF FAIL on the function group (release 1.3's registers case), 27 checks passed; project checks passed
     - +1.013
     - 0
     - +0.088
     - \-
     - 0
     - 580,038
     - `ECO 2 <eco2.rst>`_
   * - release 1.4, release run, clean clone beside the locked limits, make check-release-1-2 and check-release-1-3, --release, every project check
     - fb4e176
     - corr_channel_p8
     - SIGNOFF PASS, 29 checks, lock applied, record 17 of 17
     - +1.012
     - 0
     - +0.081
     - 0
     - 0
     - 646,447
     - `ECO 2 <eco2.rst>`_
   * - release 1.4, recording run of ECO 2 in the same clone, --record
     - fb4e176
     - coruh_corr_p8_eco2
     - SIGNOFF PASS, 31 checks, lock, frozen 8 of 8, goals 9 of 9
     - +1.013
     - 0
     - +0.088
     - 0
     - 0
     - 580,038
     - `ECO 2 <eco2.rst>`_
   * - release 1.4, release run, --release
     - f965fab
     - coruh_corr_p8
     - SIGNOFF PASS, 31 checks, lock applied, record 18 of 18, goals 3 of 3
     - +1.013
     - 0
     - +0.088
     - 0
     - 0
     - 580,038
     - `ECO 2 <eco2.rst>`_
   * - release 1.4, release run, --release, make handoff-eco2
     - f965fab
     - coruh_corr_p8_eco2
     - SIGNOFF PASS, 32 checks, frozen 8 of 8, goals 9 of 9, record 18 of 18, hand-off checked
     - +1.013
     - 0
     - +0.088
     - 0
     - 0
     - 580,038
     - `ECO 2 <eco2.rst>`_
   * - flow parasitics, kit extraction in the flow's two-corner session, SDC after the wires, release 1.3 layouts
     - 994dcef (scripts), f965fab (layouts)
     - corr_channel_p8
     - routed layout timed, hold margin 0.01 ns proposed
     - +0.972 (flow)
     - 0
     - +0.081 (flow)
     - \-
     - \-
     - \-
     - `Flow parasitics and hold margin <flow_parasitics.rst>`_
   * - flow parasitics, kit extraction in the flow's two-corner session, SDC after the wires, release 1.3 layouts
     - 994dcef (scripts), f965fab (layouts)
     - coruh_corr_p8
     - routed layout timed, hold margin 0.01 ns proposed
     - +0.936 (flow)
     - 0
     - +0.088 (flow)
     - \-
     - \-
     - \-
     - `Flow parasitics and hold margin <flow_parasitics.rst>`_
   * - power split, study configuration in the stream window, --only power,ir
     - c44d0fe
     - corr_channel_p8_stream
     - SIGNOFF PARTIAL, power and ir passed, 80.26 mW, drop 0.043%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power split of speed grade 8 <power_split_p8.rst>`_
   * - power split, study configuration in the stream window, --only power,ir
     - c44d0fe
     - coruh_corr_p8_stream
     - SIGNOFF PARTIAL, power and ir passed, 351.33 mW with four partitions at 80.265 mW, drop 0.160%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power split of speed grade 8 <power_split_p8.rst>`_
   * - power split, code-load window from a configuration in the build folder, --only power
     - c44d0fe
     - corr_channel_p8
     - SIGNOFF PARTIAL, power passed, 20.30 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power split of speed grade 8 <power_split_p8.rst>`_
   * - power split, code-load window from a configuration in the build folder, --only power
     - c44d0fe
     - coruh_corr_p8
     - SIGNOFF PARTIAL, power passed, 103.48 mW with four partitions at 20.300 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power split of speed grade 8 <power_split_p8.rst>`_
   * - new base, working build, full sign-off
     - c7aad4e
     - corr_channel_p8lp
     - SIGNOFF FAIL on record alone (no recorded figures yet), 28 checks passed
     - +0.876
     - 0
     - +0.064
     - 0
     - 0
     - 644,010
     - `New base of speed grade 8 <new_base_p8.rst>`_
   * - new base, working build, 2 x 3 spare groups a repeater region
     - c7aad4e
     - coruh_corr_p8lp
     - SIGNOFF FAIL on levels and record alone, 30 checks passed; one track over at top seeds 1 and 5 in the release clone
     - +1.175
     - 0
     - +0.086
     - 1 at two of five seeds
     - 0
     - 566,367
     - `New base of speed grade 8 <new_base_p8.rst>`_
   * - release 1.5, release run, clean clone beside the locked limits, rebuild checks of releases 1.2 to 1.4, --record
     - c7aad4e
     - corr_channel_p8lp
     - SIGNOFF PASS, 28 checks, lock applied
     - +0.876
     - 0
     - +0.064
     - 0 at three seeds
     - 0
     - 644,010
     - `New base of speed grade 8 <new_base_p8.rst>`_
   * - release 1.5, recording run, one spare group a repeater region, every project check
     - 9e0dcd9
     - coruh_corr_p8lp
     - SIGNOFF PASS, 31 checks, lock, frozen 4 of 4, goals 3 of 3
     - +1.358
     - 0
     - +0.090
     - 0 at five seeds
     - 0
     - 565,875
     - `New base of speed grade 8 <new_base_p8.rst>`_
   * - release 1.5, release run, --release
     - 2e761ef
     - corr_channel_p8lp
     - SIGNOFF PASS, 29 checks, lock applied, record 17 of 17
     - +0.876
     - 0
     - +0.064
     - 0
     - 0
     - 644,010
     - `New base of speed grade 8 <new_base_p8.rst>`_
   * - release 1.5, release run, --release, make handoff-p8lp
     - 2e761ef
     - coruh_corr_p8lp
     - SIGNOFF PASS, 32 checks, frozen 4 of 4, goals 3 of 3, record 18 of 18, hand-off checked
     - +1.358
     - 0
     - +0.090
     - 0
     - 0
     - 565,875
     - `New base of speed grade 8 <new_base_p8.rst>`_
   * - power reporting, study configuration in the code-load window, --only power,ir
     - 3715e89
     - corr_channel_p8_load
     - SIGNOFF PARTIAL, power and ir passed, 20.30 mW, drop 0.040%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power reporting of the spin <power_reporting_p8lp.rst>`_
   * - power reporting, study configuration in the code-load window, --only power,ir
     - 3715e89
     - coruh_corr_p8_load
     - SIGNOFF PARTIAL, power and ir passed, 103.48 mW with four partitions at 20.299 mW, drop 0.113%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power reporting of the spin <power_reporting_p8lp.rst>`_
   * - power reporting, study configuration in the code-load window, --only power,ir
     - 9097604
     - corr_channel_p8lp_load
     - SIGNOFF PARTIAL, power and ir passed, 20.85 mW, drop 0.031%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power reporting of the spin <power_reporting_p8lp.rst>`_
   * - power reporting, study configuration in the code-load window, --only power,ir
     - 9097604
     - coruh_corr_p8lp_load
     - SIGNOFF PARTIAL, power and ir passed, 104.84 mW with four partitions at 20.845 mW, drop 0.102%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power reporting of the spin <power_reporting_p8lp.rst>`_
   * - clock report and hold spread in shift mode, release 1.5 layouts
     - 3a387dd (scripts), 2e761ef (layouts)
     - corr_channel_p8lp
     - routed layout timed: insertion 1.318 ns mean, spread 0.112 ns (slow); hold spread +6.9 ps in func and shift
     - \-
     - \-
     - +0.553 (gate enables, fast)
     - \-
     - \-
     - \-
     - `Clock and timing reports of release 1.5 <clock_timing_1_5.rst>`_
   * - clock report and hold spread in shift mode, release 1.5 layouts
     - 3a387dd (scripts), 2e761ef (layouts)
     - coruh_corr_p8lp
     - routed layout timed: insertion 2.058 ns mean, spread 0.193 ns (slow); port budgets +0.145 ns top side, +1.093 ns partition side; hold spread +20.7 ps at one partition pin
     - \-
     - \-
     - +0.348 (gate enables, fast)
     - \-
     - \-
     - \-
     - `Clock and timing reports of release 1.5 <clock_timing_1_5.rst>`_
   * - equivalence with release 1.5, release 1.6 synthesis
     - 215afb6
     - corr_channel_p8lp
     - synthesis proved equal to its RTL; against release 1.5 the skip differs first, as expected; the two gates (859 s) and the code bus doorway (371 s) undecided; channel_ctrl proved, peak_path undecided
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Equivalence of release 1.6 with release 1.5 <gate_equiv_1_6.rst>`_
   * - equivalence with release 1.5, release 1.6 synthesis
     - 215afb6
     - coruh_corr_p8lp
     - synthesis proved equal to its RTL; against release 1.5 undecided (664 s); config_regs, echo_out, peak_refine, bus_repeater and reset_sync proved, code_path undecided; the planted echo_out fault differs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Equivalence of release 1.6 with release 1.5 <gate_equiv_1_6.rst>`_
   * - release 1.6, recording run, clean clone
     - 5673ebe
     - corr_channel_p8lp
     - SIGNOFF PASS, 29 checks, 55.83 mW in the stream (goal 72.23)
     - +1.176
     - 0
     - +0.066
     - 0
     - 0
     - 644,342
     - `Power recovery of speed grade 8 <power_recovery_p8.rst>`_
   * - release 1.6, recording run, clean clone
     - 5673ebe
     - coruh_corr_p8lp
     - SIGNOFF PASS, 31 checks, 243.60 mW in the stream (goal 316.19)
     - +1.030
     - 0
     - +0.088
     - 0
     - 0
     - 569,090
     - `Power recovery of speed grade 8 <power_recovery_p8.rst>`_
   * - release 1.6, --release
     - a9a81b2
     - corr_channel_p8lp
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - +1.176
     - 0
     - +0.066
     - 0
     - 0
     - 644,342
     - `Power recovery of speed grade 8 <power_recovery_p8.rst>`_
   * - release 1.6, --release
     - a9a81b2
     - coruh_corr_p8lp
     - SIGNOFF PASS, 32 checks, record 18 of 18, frozen 4 of 4, goals 4 of 4
     - +1.030
     - 0
     - +0.088
     - 0
     - 0
     - 569,090
     - `Power recovery of speed grade 8 <power_recovery_p8.rst>`_
   * - release 1.7, first layout
     - b4820e9
     - corr_channel_p8lp
     - sign-off: 29 checks pass, record not compared (working build)
     - +0.669
     - 0
     - +0.070
     - 0
     - 0
     - 642,755
     - `Core reset of release 1.7 <core_reset_1_7.rst>`_
   * - release 1.7, first layout
     - b4820e9
     - coruh_corr_p8lp
     - sign-off passes; port budget, top side -0.082 ns (``make p8lp-checks``)
     - +1.139
     - 0
     - +0.102
     - 0
     - 0
     - 568,490
     - `Core reset of release 1.7 <core_reset_1_7.rst>`_
   * - release 1.7, doorway budgets
     - a9ef0f2
     - coruh_corr_p8lp
     - sign-off: 31 checks pass, levels not met in the working build; port budget +0.373 ns
     - +1.139
     - 0
     - +0.102
     - 0
     - 0
     - 568,550
     - `Core reset of release 1.7 <core_reset_1_7.rst>`_
   * - release 1.7, --record
     - 01df209
     - corr_channel_p8lp
     - SIGNOFF PASS, 29 checks, lock applied
     - +0.669
     - 0
     - +0.070
     - 0
     - 0
     - 642,755
     - `Core reset of release 1.7 <core_reset_1_7.rst>`_
   * - release 1.7, --record
     - 01df209
     - coruh_corr_p8lp
     - SIGNOFF PASS, 31 checks, frozen 4 of 4, levels 1 of 1, goals 4 of 4
     - +0.681
     - 0
     - +0.080
     - 0
     - 0
     - 588,029
     - `Core reset of release 1.7 <core_reset_1_7.rst>`_
   * - release 1.7, --release
     - bd65f60
     - corr_channel_p8lp
     - SIGNOFF PASS, 30 checks, record 17 of 17, goals 1 of 1
     - +0.669
     - 0
     - +0.070
     - 0
     - 0
     - 642,755
     - `Core reset of release 1.7 <core_reset_1_7.rst>`_
   * - release 1.7, --release
     - bd65f60
     - coruh_corr_p8lp
     - SIGNOFF PASS, 32 checks, record 18 of 18, frozen 4 of 4, goals 4 of 4
     - +0.681
     - 0
     - +0.080
     - 0
     - 0
     - 588,029
     - `Core reset of release 1.7 <core_reset_1_7.rst>`_
   * - release 1.7, placer seeds 1 to 9 and 1 to 18 of the partition
     - f50c999
     - corr_channel_p8lp
     - global route
     - \-
     - \-
     - \-
     - 0 or 1 (1 at seeds 2, 6, 7 with one site; at seed 5 with two sites round ``peak_pick``)
     - \-
     - \-
     - `Placer seeds of release 1.7 <placer_seeds_1_7.rst>`_
   * - release 1.7.1, first layout
     - 04c6f7e
     - corr_channel_p8lp
     - finish
     - +1.146
     - 0
     - +0.089
     - 0
     - 0
     - \-
     - `Placer seeds of release 1.7 <placer_seeds_1_7.rst>`_
   * - release 1.7.1, first layout
     - 04c6f7e
     - coruh_corr_p8lp
     - finish
     - +1.035
     - 0
     - +0.087
     - 0
     - 0
     - 575,591
     - `Placer seeds of release 1.7 <placer_seeds_1_7.rst>`_
   * - release 1.7.1, --record
     - 04c6f7e
     - corr_channel_p8lp
     - SIGNOFF PASS, 29 checks
     - +1.138
     - 0
     - +0.086
     - 0
     - 0
     - 649,125
     - `Placer seeds of release 1.7 <placer_seeds_1_7.rst>`_
   * - release 1.7.1, --record
     - 04c6f7e
     - coruh_corr_p8lp
     - SIGNOFF PASS, 31 checks
     - +1.021
     - 0
     - +0.088
     - 0
     - 0
     - 575,591
     - `Placer seeds of release 1.7 <placer_seeds_1_7.rst>`_
   * - release 1.7.1, --release
     - a99a3c0
     - corr_channel_p8lp
     - SIGNOFF PASS, 30 checks, record 17 of 17, goals 1 of 1
     - +1.138
     - 0
     - +0.086
     - 0
     - 0
     - 649,125
     - `Placer seeds of release 1.7 <placer_seeds_1_7.rst>`_
   * - release 1.7.1, --release
     - a99a3c0
     - coruh_corr_p8lp
     - SIGNOFF PASS, 32 checks, record 18 of 18, frozen 4 of 4, goals 4 of 4
     - +1.021
     - 0
     - +0.088
     - 0
     - 0
     - 575,591
     - `Placer seeds of release 1.7 <placer_seeds_1_7.rst>`_
   * - the spin's runs at gate level, with mutants and coverage (short)
     - 6b4afe1
     - corr_channel_p8lp
     - mutants 27 of 30 and 15 of 20 (were 20 and 13); gatesim 23 of 24, ``wide_counters`` on the final netlist over the 20-minute limit; with doubled time-outs (4234f7b) 24 of 24
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Sign-off misses of release 1.7.1 <signoff_misses_1_7.rst>`_
   * - the spin's runs at gate level, with mutants and coverage (short)
     - 6b4afe1
     - coruh_corr_p8lp
     - mutants 28 of 30 and 15 of 20 (were 24 and 15); gatesim 24 of 24
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Sign-off misses of release 1.7.1 <signoff_misses_1_7.rst>`_
   * - proof against release 1.4's RTL, release 1.7.1 synthesis, RAM and code-bus pins compared where taken
     - 4f5e80a
     - coruh_corr_p8lp
     - undecided after 2,333 s, and after 2,357 s with unset registers chosen after reset
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Sign-off misses of release 1.7.1 <signoff_misses_1_7.rst>`_
   * - ``make -k signoff-p8lp``, working build of release 1.7.1's layouts
     - 5e518f0
     - both
     - both sign-offs SIGNOFF PASS (30 and 32 checks), seeds clean, every project check passed; failed on ``make p8lp-equiv`` alone, as listed
     - +1.138 / +1.021
     - 0
     - +0.086 / +0.088
     - 0
     - 0
     - 649,125 / 575,591
     - `Sign-off misses of release 1.7.1 <signoff_misses_1_7.rst>`_
