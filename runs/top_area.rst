========================================
Top area and spine wiring at release 1.0
========================================

The top of release 1.0 (commit 2109335) synthesizes to 25,116 standard cells (504,457 um2) and
routes to 34,845 (698,090 um2), beside its partitions, code RAMs and TDC. This record shows which
units hold those cells, where the top's power goes, which wires fill the spine between the code
RAMs, how the core reset is built, and how the current top layout routes at five placer seeds. It
is the baseline for the area and wiring work of release 1.1. Every figure comes from the
release 1.0 build unless its section names another.

Method
======

Synthesis flattens the top, and only registers and clock gates keep their RTL names (such as
``u_code_server.raw_pair[5]``). ``scripts/top_units.py`` therefore gives every other cell to the
units whose register inputs it feeds. A cell that feeds only macro pins or output ports, such as a
buffer in front of a partition's code bus pin, goes to the units of the registers that feed it. A
cell that feeds registers of two or more units is counted on a row of its own. Inside the code
server the parts follow the register names:

* head copy: ``g_copy_word``, ``copy_top``
* head shifter: ``head_*``
* tail aligners: ``raw_pair``, ``coarse_pair``, ``previous_pair``, ``tail_mask``
* merge and bus flops: ``code_*``
* control: the other registers

The fine rotation feeds both ``previous_pair`` and the merge, and is counted with the aligners.
The same rules run on the synthesized netlist, on the routed DEF and on the sign-off's power table
of each instance, so every table below adds up exactly to its whole. A netlist is measured by the
Liberty areas, as synthesis reports it, and a layout by the cells' LEF outlines, as the sign-off's
``cell_area_um2`` counts it.

As a cross-check each unit was also synthesized alone, with the settings of the flow's synthesis
script (the slow library, the technology LEF, the same barred cells, registers kept as written and
the instantiated clock gates kept), a 7.5 ns clock (20 ns for ``reg_port``) and its ports timed
against a full period with the flow's port drive and load. That script was a one-off in a scratch
folder and is not committed.

Cells and area
==============

"Synthesized" is the top's flat netlist, "alone" the units synthesized by themselves (with their
clock gates moved to the gates' row), and "routed" the final layout.

================================== ========= ========= ========= ======== ======== ======== =========
unit                               synth.    registers synth.    alone    alone    routed   routed
                                   cells               um2       cells    um2      cells    um2
================================== ========= ========= ========= ======== ======== ======== =========
code server, whole                 8,086     1,702     141,190   7,372    137,284  9,061    173,624
code server: head copy             290       260       12,975                      366      17,420
code server: head shifter          3,162     431       45,829                      3,320    52,852
code server: tail aligners         2,490     512       43,201                      2,590    51,202
code server: merge and bus flops   842       144       13,138                      1,094    17,083
code server: control               1,302     355       26,047                      1,691    35,067
echo_out                           4,494     1,037     81,009    4,106    80,706   4,881    100,313
peak_refine                        4,382     1,115     85,190    4,171    83,952   4,909    106,474
photon queues (four)               3,616     1,624     98,606    3,616    98,820   4,093    125,760
configuration and register port    3,383     793       63,600    3,246    62,924   3,891    79,861
bus repeaters (two)                408       402       19,737    408      19,744   1,409    37,925
sweep control                      245       74        5,152     263      5,366    274      6,559
chip counter                       143       33        2,614     153      2,651    148      3,157
photon gate                        32        23        1,198     178      2,310    48       1,715
TDC capture                        39        39        1,911     39       1,911    42       2,518
clock gates                        74                  2,283     74       2,283    74       2,283
reset synchronizers and tree       8         4         225       8        229      1,334    10,739
clock tree                                                                         1,248    20,294
scan (lockup latch, enable tree)                                                   1,367    10,845
ties                               2                   15                          290      2,105
antenna diodes                                                                     1,032    5,617
shared by two or more units        204                 1,731                       744      8,303
total                              25,116    6,846     504,457   23,634   498,179  34,845   698,090
================================== ========= ========= ========= ======== ======== ======== =========

The flat netlist holds 1,482 cells (5.9%) and 6,278 um2 (1.2%) more than the units alone. Two of
them are the ties of the code RAM wrappers, which were not synthesized alone. The rest is mapping.
The flat netlist has no ``sg13g2_mux2_1`` at all, where the units alone use 467, and it builds that
logic from more and smaller gates, so its cell count grows far more than its area. The code server
and ``echo_out`` differ most (714 and 388 cells). A flat synthesis with the unstitched scan path to
``scan_out[0]`` left untimed, the path whose estimate misses ``reg_clk`` in the flow's synthesis,
came to 25,048 cells, so that miss is not the cause.

The trial synthesis put the code server at about 7,200 cells. Alone it is 7,372 cells and in the
flat top 8,086, of which its two shifters (head shifter and tail aligners) hold 70%. ``echo_out``
keeps its 960 storage flops (15 records of 64 bits) without clock gates, while the photon queues'
1,472 storage flops sit behind 64 gates. The register file and its port come fifth, at 3,383
cells. Layout adds 9,729 cells to the top, most of them the clock, reset and scan-enable trees
(3,941 cells), antenna diodes (1,032) and 1,001 buffers on the code bus and settings on either
side of the repeater flops.

The current main (commit c31131d) synthesizes to 25,101 cells (504,969 um2). It differs from
release 1.0 only by the partitions' timing views, which now come from the corner extraction, and
its units move by 13 cells or fewer.

Power
=====

The sign-off gives the top 142.39 mW at the typical corner, from its typical extraction and the
activity of the workload run (57,402 cycles). The four partitions count 101.97 mW, each at
25.49 mW from the partition's own sign-off run, and the top's own instances 40.42 mW. The
sign-off's instance table splits the latter as follows. A unit's figure includes the clock pins of
its flops, and the clock tree's row is its buffers and wires.

================================== ========== =======
unit                               power mW   share
================================== ========== =======
clock tree                         11.44      28.3%
code server, whole                 7.53       18.6%
code server: tail aligners         2.88
code server: head shifter          2.54
code server: control               1.92
code server: merge and bus flops   0.17
code server: head copy             0.02
peak_refine                        6.19       15.3%
echo_out                           5.71       14.1%
configuration and register port    4.09       10.1%
bus repeaters                      2.42       6.0%
photon queues                      1.66       4.1%
sweep control                      0.43       1.1%
TDC capture                        0.23       0.6%
code RAMs                          0.20       0.5%
chip counter                       0.19       0.5%
clock gates                        0.15       0.4%
photon gate                        0.13       0.3%
other (reset, scan, shared)        0.05       0.1%
total of the top's instances       40.42      100%
================================== ========== =======

The head copy's 260 flops draw almost nothing, because their gated clocks run only while the code
is written. ``echo_out`` draws nearly as much as ``peak_refine``, since its storage flops are
clocked in every cycle.

Wires through the spine
=======================

The code server sits in the strip between ``code_ram1`` (its pin edge at y = 995.7 um) and
``code_ram0`` (its pin edge at y = 1,270.1 um), x 895.2 to 1,679.7 um. The committed congestion
map shows no edge over capacity, so the strip's crowding was read from the routed
wires instead. Metal3 runs horizontally there at a 0.42 um pitch, and the routed layout fills the
bands of 21.6 um along the two pin edges most.

====================== ============= ====================
band (y, um)           Metal3 wire   share of its tracks
====================== ============= ====================
1,238.4 to 1,260.0     26.12 mm      64.7%
1,216.8 to 1,238.4     20.29 mm      50.3%
1,195.2 to 1,216.8     20.91 mm      51.8%
1,173.6 to 1,195.2     19.29 mm      47.8%
1,152.0 to 1,173.6     18.05 mm      44.7%
1,130.4 to 1,152.0     13.51 mm      33.5%
1,108.8 to 1,130.4     12.17 mm      30.2%
1,087.2 to 1,108.8     12.38 mm      30.7%
1,065.6 to 1,087.2     14.25 mm      35.3%
1,044.0 to 1,065.6     15.07 mm      37.4%
1,022.4 to 1,044.0     18.71 mm      46.4%
1,000.8 to 1,022.4     23.42 mm      58.1%
====================== ============= ====================

The north band, along ``code_ram0``'s pins, is the most congested strip of the spine. Its
detailed wires take 64.7% of its Metal3 tracks, about the 65% that the global route may use with
Metal3 derated by 0.35. The table below groups every top net by the two ends of the logical net
it belongs to, through buffers and inverters, so that a buffered bus bit counts once. The whole
strip holds 224.52 mm of horizontal Metal3.

=============================== ======= ========= ========= ========== ======= ========== ======= ==========
group                           nets    wire mm   Metal3    north band north   south band south   whole strip
                                                  horiz. mm mm         share   mm         share   share
=============================== ======= ========= ========= ========== ======= ========== ======= ==========
echo path                       10,359  675.4     208.5     3.88       14.9%   7.68       32.8%   9.7%
register and configuration bus  4,788   500.9     132.4     5.04       19.3%   0.88       3.7%    9.9%
code bus to the partitions      1,223   432.9     81.4      8.36       32.0%   5.69       24.3%   16.7%
photon queues and gate          4,383   271.7     94.3      0.55       2.1%    0.00       0.0%    3.3%
clock                           1,324   153.1     33.1      0.46       1.8%    0.04       0.2%    1.9%
code server: head shifter       3,271   146.1     68.3      0.00       0.0%    0.05       0.2%    3.8%
scan                            1,393   141.7     55.9      0.88       3.4%    0.37       1.6%    3.6%
code server: tail aligners      2,289   102.0     43.9      1.06       4.1%    0.07       0.3%    19.5%
code server: control            1,670   94.2      34.7      0.01       0.0%    0.06       0.3%    8.1%
code server to code RAMs        846     92.8      27.5      4.59       17.6%   7.29       31.1%   11.4%
reset                           988     87.6      34.1      1.24       4.7%    0.09       0.4%    2.8%
code server: merge, bus flops   840     47.1      18.8      0.02       0.1%    1.19       5.1%    7.9%
code server: head copy          310     19.6      8.6       0.00       0.0%    0.00       0.0%    0.1%
other                           615     37.5      10.4      0.02       0.1%    0.00       0.0%    1.0%
total                           34,299  2,802.6   851.8     26.12      100%    23.42      100%    100%
=============================== ======= ========= ========= ========== ======= ========== ======= ==========

The echo path is the peak port from the partitions, ``peak_refine``, ``echo_out`` and the echo
port. Most of the wire in the two pin bands passes through the strip rather than serving the code
server's shifters, which add only 1.1 mm to the north band. In the north band these are the west
repeater's code bus and settings to partitions 0 and 2 (7.0 and 2.1 mm), partition 0's peak port
on its way to ``peak_refine`` (3.9 mm), the code RAMs' own pin nets (4.6 mm), the register port's
code accesses into the code server (2.5 mm) and the core reset (1.2 mm). The south band carries
partition 2's peak port (7.7 mm), ``code_ram1``'s pin nets (7.3 mm) and the code bus (5.7 mm). The units sit as follows, by the
median x of their registers.

=============================== ============== ==========
registers                       x range (um)   median x
=============================== ============== ==========
photon queues                   165 to 2,151   500
``u_code_server.raw_pair``      902 to 1,316   1,053
``u_bus_west`` code bus         760 to 1,789   1,485
``u_code_server.code_chips``    1,530 to 1,766 1,646
``u_code_server.head_*``        1,447 to 1,962 1,758
``u_bus_east`` code bus         842 to 2,355   1,859
code server head copy           1,955 to 2,188 2,089
``u_config_regs``               1,904 to 2,601 2,241
``peak_refine``                 851 to 2,975   2,622
``echo_out``                    2,888 to 3,322 3,118
=============================== ============== ==========

The west doorways span x 741 to 959 um and the east ones x 2,441 to 2,659 um. So the west
repeater's flops sit 530 um east of their doorways, in the strip, and their outputs run back west
along the RAMs' pin edges. The peak ports of the two west partitions cross the whole spine to
``peak_refine`` at the east end (115 and 111 mm of wire). The head shifter and the head copy lie
east of the RAMs, and the aligners are the largest group in the strip as a whole (19.5% of its
Metal3).

Core reset
==========

The sign-off's setup report at the slow corner (func) puts the worst recovery path at +1.024 ns,
from ``u_rst_sync.stage2`` to ``u_tdc_capture.cap_chip[14]/RESET_B``. ``scripts/reset_tree.tcl``
reads the same path from the sign-off's netlist and extraction:

::

    reset: worst recovery slack 1.024 ns at u_tdc_capture.cap_chip[14]$_DFF_PP0_/RESET_B
    reset: 30 cells after the synchronizer, 29 of them buffers or inverters
    reset: 5.282 ns in cells and 0.087 ns in wires from Q to the pin
    reset: 3236 loads, insertion delay from Q 5.512 ns at the latest (u_bus_west.out_readback_addr[2]$_DFF_PP0_/RESET_B), 0.739 ns at the earliest (u_channel0/rst_n)
    reset: partitions, 4 loads, 0.739 to 2.591 ns
    reset: clear pins, 3232 loads, 2.147 to 5.512 ns

The synchronizer stands at (865, 1,255) um. Its path runs through 7 buffers east along
``code_ram0``'s pin edge to the synchronizer's scan-enable OR gate at (1,808, 1,198) um, east of
the RAMs, and back west through 22 buffers along y = 1,130 um to the TDC capture flops at
(376, 1,202) um. That is 2.8 mm of path for 0.5 mm of distance. The buffers are all the repairs'
slew and timing buffers (``load_slew*``, ``rebuffer*``), and most of them drive only the next one,
so the reset grew as a chain rather than as a tree. The OR gate drives every clear pin of the top,
and about three quarters of the flops with a clear pin lie east of the RAMs (2,430, against 451
west of them and 397 between them). The partitions' reset pins have their own copies of the gate
and see 0.74 to 2.59 ns. Routed, the reset is 1,334 cells, 988 nets and 87.6 mm of wire.

Insertion delay here is counted from the synchronizer's Q, so it leaves out the 2.23 ns of clock
tree in front of the synchronizer. On the working build of main (commit c31131d), a layout placed
and repaired anew since release 1.0, the same script with that build's corner extraction gives
+1.888 ns at ``u_echo_out.write_pointer[2]``, 22 cells on the path and 4.654 ns at the latest
clear pin.

Placer seeds at global route
============================

OpenROAD's ``global_placement`` has no seed, but the router's placer takes one of its own (tool
notes, section "Placer seed"), and the flow leaves it at its default of 1. Five seeds were run on
the current top layout, the working build of main at commit c31131d, from its power grid through
placement, the clock tree and global route. The stage scripts ran unchanged but for the seed on
both placement calls, from a copy outside the repository. Seed 1 reproduces the working build's global route
exactly (the same ``6_groute.odb``). Overflow is in tracks over the derated capacity, after the
route stage's repairs and its full route of the repaired netlist. Setup and hold are the stage's
last figures.

===== =========== =========== ============================================= ========== =========
seed  first route after       where                                         slow setup fast hold
      (tracks)    repairs
===== =========== =========== ============================================= ========== =========
1     0           0           \-                                            +0.871     +0.082
2     2           1           one vertical edge east of the RAMs at         +0.818     +0.078
                              (2,506, 1,123) um
3     9           2           two horizontal edges in the strip's north     +0.824     +0.081
                              half, x 1,102 to 1,231, y 1,202 to 1,217 um
4     5           4           three horizontal edges there (x 1,138 to      +0.581     +0.092
                              1,174, y 1,202 to 1,253 um), one vertical
                              in ``code_ram1``'s pin row
5     3           4           three vertical edges in ``code_ram1``'s pin   +0.666     +0.031
                              row (y 986 to 994 um), one at its south-west
                              corner
===== =========== =========== ============================================= ========== =========

Only the default seed ends clean, and the others leave 1 to 4 tracks, one track on each edge and
no edge short of tracks. The run record "Closure at five photons" gave 0, 0 and 1 tracks at seeds
1 to 3 on the layout of commit 37a8128, where seeds 2 and 3 now give 1 and 2. Five of the eleven
edges lie in the strip's north half beside ``code_ram0``'s pins, where the wiring table puts the
through traffic, and four in ``code_ram1``'s pin row.

Not measured
============

* The global router's own guides were not read. The wire figures are those of the detailed route
  in ``final.def``, which the sign-off's ``wire_length_um`` (2,802,556 um) also counts.
* The committed congestion map was not redrawn, and no map was drawn for seeds 2 to 5.
* The seed runs stopped at global route. None was routed in detail or signed off, and they ran on
  main's layout, not on release 1.0's.
* The units synthesized alone had their ports timed against a full period, not against the top's
  budgets. They check the attribution and do not replace it.
* The partitions' 101.97 mW were not split by unit here, and the power tables hold only the
  sign-off's typical corner.
* The core reset was measured at the slow corner in func mode alone.

The tables come from these commands on the release 1.0 build (``LEFS`` names the kit's cell and
code RAM LEFs, ``views/tdc_4ch.lef`` and the partition's LEF):

::

    python3 scripts/top_units.py cells coruh_corr/synth.v $LEFS \
        --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    python3 scripts/top_units.py cells coruh_corr/final.def $LEFS
    python3 scripts/top_units.py power coruh_corr/final.def $LEFS --power signoff/coruh_corr/power/instances.tsv
    python3 scripts/top_units.py wires coruh_corr/final.def $LEFS --strip north=895.2,1238.4,1679.68,1260.0 \
        --strip south=895.2,1000.8,1679.68,1022.4 --strip whole=895.2,995.74,1679.68,1270.08
    TOP_DIR=signoff/coruh_corr/layout TOP_SPEF=signoff/coruh_corr/parasitics/slow_1p08V_125C.spef \
        PARTITION_LIB=corr_channel/corr_channel_slow.lib sta -no_init -exit scripts/reset_tree.tcl
