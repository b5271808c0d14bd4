=============================
Coruh-CORR integration notes
=============================

Coruh-CORR is the correlator of a four-channel photon-counting SPAD lidar receiver, in IHP SG13G2
at 133.33 MHz. It is handed over as one hard block, ``coruh_corr``, of 3,400.32 x 2,268.00 um.
Four copies of the partition ``corr_channel`` sit north and south of a horizontal spine, which
holds the top logic, the two code RAMs and the TDC hard macro ``tdc_4ch`` at its west end. The
SPAD hit lines and the strobes come in on the west edge, echo records leave on the east edge, the
register port is on the north edge and scan on the south edge. The block has its own supply grid
up to TopMetal2 and is fed at its west and east edges.

The TDC comes from the analog team as a data sheet only. We wrote its abstract and timing views,
and the block's GDS holds a cell of that name with only its outline, pins and supply straps, which
chip integration fills with the analog team's layout.

The block handed over is release 1.2, which is release 1.1 with ECO 1. The ECO adds a register
write that clears each event counter (interface specification, section Registers), made on
release 1.1's routed top with 466 new cells, no cell moved and the partition unchanged (run record
"ECO 1"). Both levels and the ECO are signed off at five photons a sweep. In the recording run of
ECO 1, a clean checkout of commit cf27f72, ``make signoff`` rebuilt both levels and the ECO, the
sign-off command gave SIGNOFF PASS for the partition, for release 1.1's top and for ECO 1's top,
and the project's own checks in it all passed, each also failing on its planted faults. The
figures of ECO 1 on this page come from that run. The other figures come from the recording run of
the area recovery, a clean checkout of commit a0f5fd0 (run record "Area and wiring recovery in the
spine"), which we call the clean-checkout run below. Its layouts of the partition and of release
1.1's top are the ones that ECO 1 starts from, and ECO 1 moves the top's timing by a few
picoseconds at most (next section). The partition's layout is that of release 1.0 (commit
2109335).

Release 1.3 is speed grade 8, the same block at eight photons a sweep. Its top keeps the name
``coruh_corr`` and every port, and it holds four partitions ``corr_channel_p8`` in a larger
outline, with spare cells at both levels. Section Release 1.3, speed grade 8, gives what differs
from release 1.2's hand-off. Release 1.4 is release 1.3 with ECO 2, counter reads that clear, made
in the top's metal and via layers alone, and section Release 1.4, ECO 2, gives what differs from
release 1.3's. Release 1.5 lays out both levels again on release 1.3's floorplan, and release 1.6
adds clock gating and the skip of empty sweeps to it. Their sections give what differs from the
release before. Everything else on this page is release 1.2's.

What ECO 1 changes for integration
----------------------------------

An integrator of release 1.1 receives these files anew: the top's GDS, netlist, three SPEF files,
three timing views and six SDC files. The SDC files differ from release 1.1's only in the reference
pin of the port budgets, another register near the mean clock arrival, since the ECO moved twelve
of the clock tree's leaf wires. The top's abstract is the same file, byte for byte, and
``make handoff`` fails if it is not, so the floorplan, the pins and the supply straps stay as they
are; the sign-off's frozen check found 0 changes in ports, pins, pin order, outline, placement and
clock tree. Every partition and TDC file is the same as in release 1.1, the partition's SPEF files
but for their date line. The top's timing barely moves: setup +0.943 to +0.941 ns at the slow
corner, hold +0.109 to +0.107 ns at the fast one, and 124.62 to 124.63 mW.

Hand-off files
==============

``make handoff`` builds both levels and ECO 1, writes their timing views and abstracts, copies
everything into ``build/handoff``, writes the SDC files and checks the copies against each level's
routed DEF, netlist and sign-off run. The top's files come from ECO 1's database. The SPEF files
are those that each sign-off run extracted, so ``make signoff-corr_channel`` and
``make signoff-coruh_corr_eco1`` must have run before it.

.. list-table::
   :header-rows: 1
   :widths: 26 38 12 10 14

   * - file
     - content
     - level
     - corners
     - written by
   * - ``coruh_corr.gds``
     - the assembled layout, with the partitions, the kit's cells and the code RAMs merged in. The
       ``tdc_4ch`` cell holds only its outline, Metal5 pins and TopMetal1 supply straps
     - coruh_corr
     -
     - ``flow/coruh_corr/gds_merge.py``
   * - ``coruh_corr.lef``
     - abstract with the pins on the die edges and every layer that the block uses obstructed over
       the whole outline
     - coruh_corr
     -
     - ``flow/coruh_corr/views.tcl``
   * - ``coruh_corr_{slow,typ,fast}.lib``
     - timing view
     - coruh_corr
     - each
     - ``flow/coruh_corr/views.tcl``
   * - ``coruh_corr.v``
     - routed netlist with the scan chains stitched and the fill cells left out. It instantiates
       ``corr_channel``, ``tdc_4ch`` and the kit's cells and RAMs
     - coruh_corr
     -
     - finish stage of the layout flow
   * - ``coruh_corr_{slow,typ,fast}.spef``
     - parasitics of the top's own wires
     - coruh_corr
     - each
     - extraction of the top's sign-off run
   * - ``corr_channel.gds``
     - the partition's layout, also merged into ``coruh_corr.gds``
     - corr_channel
     -
     - ``flow/common/gds_merge.py``
   * - ``corr_channel.lef``
     - abstract, 1,659.84 x 827.82 um, 256 signal pins on Metal2 and Metal4 at the middle of the
       south edge, ``VDD`` and ``VSS`` on TopMetal1
     - corr_channel
     -
     - ``flow/corr_channel/views.tcl``
   * - ``corr_channel_{slow,typ,fast}.lib``
     - timing view
     - corr_channel
     - each
     - ``flow/corr_channel/views.tcl``
   * - ``corr_channel.v``
     - routed netlist of the partition
     - corr_channel
     -
     - finish stage of the layout flow
   * - ``corr_channel_{slow,typ,fast}.spef``
     - parasitics of the partition, read once for each of ``u_channel0`` to ``u_channel3``
     - corr_channel
     - each
     - extraction of the partition's sign-off run
   * - ``tdc_4ch.lef``
     - abstract, 320 x 160 um, signal pins on Metal5, ``VDD_TDC`` and ``VSS`` straps on
       TopMetal1. Metal1 to Metal4 are obstructed over the whole macro, Metal5 but for a 1.5 um
       strip along each pin edge, and TopMetal1 but for the straps and 2 um on either side
     - tdc_4ch
     -
     - written by hand from the data sheet
   * - ``tdc_4ch_{slow,typ,fast}.lib``
     - black-box timing view
     - tdc_4ch
     - each
     - written by hand from the data sheet
   * - ``sdc/coruh_corr_{func,shift}_{slow,typ,fast}.sdc``
     - the top's constraints in one mode at one corner, flat. They read no other file
     - coruh_corr
     - each
     - ``scripts/write_handoff_sdc.tcl``
   * - ``sdc/corr_channel_{func,shift}_{slow,typ,fast}.sdc``
     - the partition's clock, case analysis, driving cell, load and doorway budgets in one mode at
       one corner, flat
     - corr_channel
     - each
     - ``scripts/write_handoff_sdc.tcl``
   * - ``MANIFEST.tsv``
     - every file with its size, SHA-256 and the commit that it was built from
     -
     -
     - ``scripts/manifest.py``

The corners are those of the kit's cells.

====== ======= =========== ==================================================
corner voltage temperature note
====== ======= =========== ==================================================
slow   1.08 V  125 C       setup sign-off corner
typ    1.20 V  25 C
fast   1.32 V  -40 C       the kit's RAM views at this corner are for -55 C
====== ======= =========== ==================================================

Each timing view was written in a session with only its own corner loaded, so that the fast view
carries the fast clock-to-output, and from constraints without driving cells. The views of both
levels use the flow's one extraction by the kit's rules at every corner, and so do the flat timing
figures on this page. The SPEF files hold the sign-off run's extraction at each corner, so an
analysis with them can differ a little.

To time the block flat, read the kit's cells and RAMs at one corner with ``tdc_4ch`` of that
corner, then ``corr_channel.v`` and ``coruh_corr.v``, the top's SDC file of the mode and corner,
the top's SPEF, and the partition's SPEF with ``read_spef -path`` on each ``u_channelN``. The
partition's own SDC files are for timing the partition alone, by its netlist or its views.

Constraint files
----------------

Each SDC file holds the constraints of one level in one mode at one corner, written out flat so
that it sources nothing. We read the mode's own files, as the level's sign-off configuration lists
them (``constraints/LEVEL_drive.sdc`` and ``constraints/LEVEL_MODE.sdc``), into a timing session
of the router on the routed layout. The session has that corner's libraries, the sign-off's
extraction of that corner and the environment that the sign-off sets, and the router's timer then
writes out what it holds. That is the clocks with their uncertainty and propagated latency, the
derates, every port delay with its reference pin, the driving cells and loads, the exceptions and
the case analysis on ``scan_en``.

The files of one mode differ by corner for two reasons. The port budgets count from the mean clock
arrival at the level's registers, so every port delay names the register nearest that mean as its
reference pin, and that is another register at each corner. In func at the slow corner, for
example, the top's ``clk`` ports count from ``u_config_regs.photons_loaded[0][30]$_DFFE_PP0P_/CLK``.
The sign-off's own session can pick a different register near the mean. On the layouts of release
1.0 the two registers' arrivals were less than 0.2 ps apart at every corner. The slow view of the
TDC also holds only its latest output time, so the top's slow files scale the TDC's arc down to the
0.5 ns bound for hold (``set_timing_derate -early -cell_delay 0.2083`` on ``u_tdc``). A hold
analysis at the slow corner must therefore use the slow file.

Each file is checked twice. ``make handoff-files`` reads it alone into a second session of the same
layout, without the sign-off's environment, and the report of the clocks, the worst path from or
to every port and the worst setup and hold path at every endpoint must match the first session's
line for line. ``make check-views`` then reads it into the hand-off netlist of its level with the
kit's views and the hand-off's Liberty files of its corner, and fails on any object that is not
found and on any line that sources or reads another file.

Speed grade 8
-------------

``make handoff-p8`` hands over speed grade 8 in ``build/handoff_p8`` with the same files and
checks as above. The partition's files carry its module name, ``corr_channel_p8`` (for example
``corr_channel_p8.gds``, ``corr_channel_p8_slow.lib`` and
``sdc/corr_channel_p8_func_slow.sdc``), and the top, whose module keeps the name ``coruh_corr``,
instantiates four ``corr_channel_p8``. The top's files come from the grade's own top, whose RTL
already holds ECO 1's clears, so there is no ECO database and no abstract to compare. The SPEF
files come from the grade's sign-off runs, so ``make signoff-corr_channel_p8`` and
``make signoff-coruh_corr_p8`` must have run before it. The files of the two grades must not be
mixed, because a top links only partitions of its own size.

Pins
====

Every signal pin sits on the die edge, and each pin row takes two layers in turn. The places are
pin centres in the block's coordinates, read from the routed top of the clean-checkout run.

.. list-table::
   :header-rows: 1
   :widths: 8 44 7 19 22

   * - edge
     - ports
     - pins
     - layers
     - place (um)
   * - west
     - ``spad_hit[3:0]``
     - 4
     - Metal5
     - y 1,111.32 to 1,141.56, level with the TDC's hit pins
   * - west
     - ``clk``, ``rst_n``, ``strobe_code_start``, ``strobe_window_close``
     - 4
     - Metal3 (``clk``, ``strobe_code_start``), Metal5
     - y 1,231.44 to 1,401.12
   * - east
     - ``echo_ready``, ``echo_valid``, ``echo_data[63:0]``
     - 66
     - Metal3 33, Metal5 33
     - y 866.88 to 1,401.12
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``
     - 52
     - Metal2 26, Metal4 26
     - x 1,676.16 to 1,704.96
   * - north
     - ``reg_ack``, ``reg_rdata[31:0]``
     - 33
     - Metal2 17, Metal4 16
     - x 1,705.44 to 1,723.68
   * - south
     - ``scan_en``, ``scan_in[7:0]``
     - 9
     - Metal2 5, Metal4 4
     - x 1,683.84 to 1,700.16
   * - south
     - ``scan_out[7:0]``
     - 8
     - Metal2 4, Metal4 4
     - x 1,702.08 to 1,716.00

That makes 176 signal pins. The north and south rows sit at the two ends of the 39.84 um channel
between the partitions (x 1,680.00 to 1,719.84), and the north row reaches 4 um beyond it on each
side, because 85 pins on two layers need that width.

Supplies
--------

``VDD`` and ``VSS`` run across the whole die on TopMetal2 straps 10 um wide at a 40 um pitch, and
every strap that reaches an edge has a pin at its end, so the block is fed from both the west and
the east edge. The straps join the partitions at their TopMetal1 pins and the spine at its
TopMetal1 straps. The table counts the pin places, one per strap end, in the routed DEF and in the
top's abstract of release 1.1 (commit 8f66beb), which agree.

=========== ========= ================ ================================
supply      layer     pin places       strap centres (um)
=========== ========= ================ ================================
``VDD``     TopMetal2 52 west, 56 east y 28.9 to 2,228.9
``VSS``     TopMetal2 51 west, 56 east y 48.9 to 2,248.9
``VDD_TDC`` TopMetal2 4 west           y 1,068.9 to 1,188.9
=========== ========= ================ ================================

Every ``VDD`` and ``VSS`` place holds two TopMetal2 pin shapes of its net, a 10 x 10 um square and
a 2 x 10 um strip along the die edge inside it. The grid generator makes the strips from the strap
ends, and the grid script then adds the squares. So the abstract lists 112 shapes of each net on
the east edge, and 104 of ``VDD`` and 102 of ``VSS`` on the west edge. All strips of one net form
a single port that spans both edges, and every square is a port of its own. The two shapes of a
place lie on the strap's own metal and change nothing electrically, but a count of shapes or ports
in the abstract is not a count of straps. The GDS has both shapes at every east-edge place too,
with one label per place. Each ``VDD_TDC`` place has only its square.

``VDD_TDC`` is the TDC's own 1.2 V supply, and the requirements give the TDC 8 mA (9.6 mW). It
comes in on four TopMetal2 pins on the west edge, on the tracks of the digital ``VDD`` straps in
the TDC's rows, and its straps run over the TDC only. Five ``VSS`` straps interleave with them and
continue east across the ring into the digital ``VSS`` straps on the same tracks, so the TDC's
ground is the common ``VSS``. The digital ``VDD`` straps in those rows start east of the ring,
which is why the west edge has four ``VDD`` and five ``VSS`` pin places fewer than the east
edge. Inside the block ``VDD_TDC`` reaches the TDC's supply pin alone and touches no ``VDD`` shape.
The chip must feed it from its own source and never join it to ``VDD``.

The static drop limit of the core rail is 3%, shared out as 2% in the top's grid and 1% in the
partition, and the TDC supply has 2% of its own. Each level's drop is measured with ideal supplies
at that level's own pins, so the drop of the chip's grid up to the block's TopMetal2 pins comes on
top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - rail
     - static drop
     - limit
   * - ``VDD_TDC``
     - 0.60 mV, 0.050% at 9.6 mW
     - 2%
   * - ``VDD`` in a partition
     - 0.30 mV, 0.025%
     - 1%
   * - ``VSS`` in a partition
     - 0.36 mV, 0.030%
     - 1%
   * - ``VDD`` at the top
     - 1.30 mV, 0.109%
     - 2%
   * - ``VSS`` at the top
     - 1.24 mV, 0.104%
     - 2%

The rails of the core come from the sign-off of each level in the clean-checkout run, with the
power of the testbench's workload at the typical corner and 1.2 V at the pins. The sign-off's own
figure for ``VDD_TDC`` is 0, because the TDC view carries no power, so the ``VDD_TDC`` row is our
check of the routed top, which spreads the requirements' 8 mA over the abstract's TopMetal1
straps.

In that workload a partition drew 25.5 mW and the whole block 124.6 mW, with each partition
counted at its own 25.5 mW. The TDC's 9.6 mW is in neither figure.

The TDC
=======

The TDC instance ``u_tdc`` (320 x 160 um) is placed at (30.16, 1,051.39) um without rotation, at
the west end of the spine, 10 um inside the core. Its 10 um ring spans x 20.16 to 360.16 um and
y 1,041.39 to 1,221.39 um. The floorplan makes the ring a placement blockage and a routing blockage
on Metal1 to Metal4, and the layout check finds no cell of the block and no Metal1 to Metal4 shape
of it there (wires, vias, supply straps or pins). Signals cross the ring on Metal5 and TopMetal1,
and the supplies on TopMetal1 and TopMetal2. Over the TDC itself the abstract obstructs Metal5 but
for a 1.5 um strip along each pin edge, and TopMetal1 but for the supply straps with 2 um on either
side, so the router keeps the block's wires off the macro. In the routed top of the
clean-checkout run the only signal wires inside the outline are the 29 that end on the TDC's pins,
within those strips. The 39 capture flops of ``tdc_capture`` sit just east of the ring, in a
placement region of their own.

Chip integration must place these items:

- The analog team's layout, in the cell ``tdc_4ch`` of ``coruh_corr.gds``, with its origin at the
  lower left corner of the 320 x 160 um outline. Its pins must lie where the abstract has them.
  These are ``hit[3:0]`` on the west edge and ``clk``, ``valid[3:0]`` and ``fraction0`` to
  ``fraction3[4:0]`` on the east edge, all on Metal5, and the full-height TopMetal1 straps of
  ``VDD_TDC`` (x 18 to 22, 98 to 102, 178 to 182 and 258 to 262 um in the macro's own
  coordinates) and ``VSS`` (x 58 to 62, 138 to 142, 218 to 222 and 298 to 302 um). Its Metal1 to
  Metal4 must stay inside the outline. Its Metal5 and TopMetal1 must be free apart from those pins
  and straps. The abstract obstructs both layers over the macro, but for the pin strips and the
  straps' spacing, so that no wire of the block runs over it. If the delivered layout differs from
  the abstract, the ring, supply and capture figures below must be measured again.
- The SPAD hit lines, up to ``spad_hit[3:0]`` on the west edge. Inside the block each one runs
  straight east on Metal5 to its hit pin with no cell on the way, and no clock times it. A hit
  pulse must be high for at least 0.1 ns and then low for at least 0.1 ns. Like the TDC's handling
  of several hits in one cycle (Coruh-CORR correlator: specification, section Time base), this is
  an assumption on the delivered macro.
- The ``VDD_TDC`` supply, at the four pins above.

The requirements ask that the TDC's clock pin lie within 0.5 ns of the timestamp registers, and we
hold it to 0.15 ns. The clock pin and the capture flops hang on one small subtree of their own
inside the block, so nothing outside changes their skew, which rests only on the 5 fF clock-pin
load of the TDC view. The TDC's outputs are valid 0.5 to 2.4 ns after its clock pin and are
captured at the next edge. That leaves 7.5 - 2.4 - 0.225 = 4.875 ns for the wire and the flop
setup, and 0.5 - 0.05 = 0.45 ns of hold margin against clock skew.

==================================== ============ ============
clean-checkout run                   slow         fast
==================================== ============ ============
TDC clock pin to capture flops       0.010 ns     0.005 ns
clock arrival at the TDC clock pin   2.351 ns     1.059 ns
capture setup slack                  +4.387 ns    +6.608 ns
capture hold slack                   +0.662 ns    +0.512 ns
==================================== ============ ============

Clocks, modes and resets
========================

========== ======= ====== ============================== ==========================
clock      port    edge   functional                     scan shift
========== ======= ====== ============================== ==========================
clk        clk     west   7.5 ns, 133.33 MHz             40 ns
reg_clk    reg_clk north  20 ns, asynchronous to clk     40 ns, in phase with clk
========== ======= ====== ============================== ==========================

``clk`` clocks everything but the register port's front end, the partitions and the TDC clock pin
included. ``reg_clk`` clocks the register port's own side only. The two modes are func (``scan_en``
low) and shift (``scan_en`` high), with the files ``sdc/coruh_corr_func_CORNER.sdc`` and
``sdc/coruh_corr_shift_CORNER.sdc``. There is no separate test-mode pin. ``scan_en`` alone selects
the scan data, forces every clock gate open through the gate's test enable and holds both
synchronized resets inactive. It may change only while both clocks are stopped, since its paths are
bounded by the 40 ns shift period and have no hold check. The constraints know only these two modes,
so the capture cycles of a scan test are timed as func.

The SDC files of both modes set a setup uncertainty of 0.225 ns, a hold uncertainty of 0.05 ns and
5% early and late derating of cells and nets. Port delays count from the mean arrival of the port's
clock at the block's own registers, so the chip's clock must reach the logic outside at that time.
The TDC section gives the clock's arrival at the TDC clock pin, and the timing views include the
arrival in every port's arcs.

Resets
------

Both resets are active low, assert asynchronously and are released through a two-stage
synchronizer of their own clock. The minimum lengths are the specification's (Coruh-CORR
correlator: specification, section Clocks, resets and modes), and they count cycles of a running
clock. ``reg_rst_n`` also needs ``clk`` running, because the core must see the request fall and
drop its acknowledge within that time.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - reset
     - clock
     - shortest low time
     - what it clears
   * - ``rst_n``
     - clk
     - 4 clk cycles (30 ns)
     - every clk-domain register and the register port's acknowledge. The RAMs and the code copy
       keep their contents
   * - ``reg_rst_n``
     - reg_clk
     - 4 reg_clk cycles (80 ns)
     - ``reg_ack``, ``reg_rdata`` and the rest of the register port's side. The core keeps running

No port accepts a transfer while the logic behind it is in reset. ``reg_ack`` stays low while either
domain is in reset, and photons are not captured and ``echo_valid`` stays low while the core is. A
register access still requested when ``rst_n`` ends is performed then. Sweep cycle 0 starts at the
second rising edge of ``clk`` after ``rst_n`` rises, so the sweep phase follows from the reset
alone. Each reset input has a bound of 7.5 ns without clock latency to its synchronizers and no
hold check.

The synchronized core reset reaches each partition's ``rst_n`` through its own copy of the gate at
the synchronizer's output, which holds the reset inactive while ``scan_en`` is high. The four
copies (``reset_copy_u_channel0`` to ``reset_copy_u_channel3``, on the nets ``reset_u_channel0`` to
``reset_u_channel3``) are placed towards their partitions' doorways, because a leaf of one reset
tree missed the port budget of the far partitions.
Inside the top the core reset reaches its own flops through a buffer tree planned from their
places after placement, at most six buffers deep, whose nets are named ``reset_branch_*``. Its
insertion delay at the slow corner is about 2 ns, against more than 4.5 ns for the repairs' chains
that it replaced.

Register and echo ports
-----------------------

The register port runs on ``reg_clk`` with a four-phase handshake, and every input is sampled on
the rising edge. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req``
in the same cycle or later, and holds them all until it sees ``reg_ack`` high. For a read,
``reg_rdata`` is valid while ``reg_ack`` is high. The master then lowers ``reg_req``, the port
lowers ``reg_ack``, and a new request may start once ``reg_ack`` is seen low. An access takes
about 12 ``reg_clk`` cycles. Inside the block the request and the acknowledge cross between the
clocks through two-stage synchronizers, and the held address and data are bounded to 7.5 ns, one
core period.

An echo record moves at a rising ``clk`` edge at which ``echo_valid`` and ``echo_ready`` are both
high. While ``echo_ready`` is low, ``echo_valid`` and ``echo_data`` hold. Every window gives eight
64-bit records. The strobes are one ``clk`` cycle long. The record format, the registers and the
order of events are in the Coruh-CORR interface specification.

Port timing
-----------

The SDC gives these delays in both modes, against the 40 ns clocks in shift. Every digital input is
driven by ``sg13g2_buf_4`` and every output is loaded with 10 fF. A weaker driver or a heavier load
at the chip level must be timed again with the views.

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``strobe_window_close``, ``strobe_code_start``
     - clk
     - 3.4 ns, 0
     -
   * - ``echo_ready``
     - clk
     - 3.75 ns, 0
     -
   * - ``echo_valid``, ``echo_data[63:0]``
     - clk
     -
     - 3.0 ns, 0
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - reg_clk
     - 10.0 ns, 0
     -
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - reg_clk
     -
     - 10.0 ns, 0
   * - ``scan_en``, ``scan_in[7:0]``
     - clk
     - 3.75 ns, 0
     -
   * - ``scan_out[7:1]``
     - clk
     -
     - 3.75 ns, 0
   * - ``scan_out[0]``
     - reg_clk
     -
     - 3.75 ns, 0
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 7.5 ns bound to the synchronizers, no hold check
     -
   * - ``spad_hit[3:0]``
     - none
     - not timed (analog)
     -

The strobe and echo delays are the specification's limits. The top's sign-off configuration gives
the register port half the ``reg_clk`` period on each side and scan half the core period, requires
at least these budgets of the SDC, and keeps the functional budgets for every port in shift.

Flat timing of the clean-checkout run, with the routed netlists of the top and of all
four partitions and the sign-off's extraction of each level at the corner, meets the port delays
above and every path inside the block.

====== ============ ============ ============ ============
mode   setup, slow  setup, fast  hold, slow   hold, fast
====== ============ ============ ============ ============
func   +0.942 ns    +2.574 ns    +0.306 ns    +0.082 ns
shift  +5.560 ns    +6.675 ns    +0.306 ns    +0.082 ns
====== ============ ============ ============ ============

Scan chains
===========

Every flip-flop is a scan flip-flop, and the block has eight chains from ``scan_in[k]`` to
``scan_out[k]``. Chain *k* runs first through chains ``2(k mod 2)`` and ``2(k mod 2) + 1`` of
partition ``u_channel(k/2)`` and then through a segment of the top's own flops. Chain 0 ends on
the 93 flops clocked by ``reg_clk``, behind the lockup latch ``scan_lockup_clk``
(``sg13g2_dllrq_1``), which is open while ``clk`` is low. The latch hands the bit of the last
``clk`` flop to the first ``reg_clk`` flop half a period later, and ``scan_out[0]`` is timed on
``reg_clk``. No chain ends on a synchronizer's first stage.

The lengths come from the scan-shift simulation's trace of the routed netlists in the
clean-checkout run, and the placement logs of both levels agree. Partition chain 0 has 1,252 flops
and chains 1 to 3 have 1,253 each.

===== ================== ====================================== ======
chain partition chains   top flops                              length
===== ================== ====================================== ======
0     u_channel0 0 and 1 671 on clk, the latch, 93 on reg_clk   3,269
1     u_channel0 2 and 3 671                                    3,177
2     u_channel1 0 and 1 671                                    3,176
3     u_channel1 2 and 3 671                                    3,177
4     u_channel2 0 and 1 671                                    3,176
5     u_channel2 2 and 3 671                                    3,177
6     u_channel3 0 and 1 671                                    3,176
7     u_channel3 2 and 3 672                                    3,178
===== ================== ====================================== ======

In shift, both clock ports must be driven from one 40 ns tester clock with their rising edges
together, as the shift constraints time them. ``rst_n`` and ``reg_rst_n`` must be held high,
because they clear the flops of the reset synchronizers directly, and those flops sit in the
chains. Loading the longest chain takes 3,269 shift cycles, 130.8 us. In the clean-checkout run a
simulation of the routed netlists with these settings shifted 256 random bits through all eight
chains, and every chain gave them out unchanged. The same simulation of the partition alone passed
on its four chains. No test patterns or fault coverage are part of the hand-off.

A shift leaves shifted data in every flop, the code server's copy of chips 0 to 259,
``CONTROL.RUN`` and the register port's own side included, while the code RAMs keep the code. The
chip must leave scan shift by the specification's sequence (Coruh-CORR correlator: specification,
section Scan and clock gating): ``scan_en`` low, both resets together for at least their minimum
lengths with ``reg_req`` low, every settings register and the code written again, the code with
``CODE`` registers 0x1000 to 0x1008 among its writes, and ``RUN`` set last. ``rst_n`` alone is not
enough, since the copy has no reset and a transfer that the shifted register side holds would be
performed after it.

Port budgets
============

The top's budgets are the port delays in the Port timing table, and its timing views carry the
block's side of every chip-level port. The partition's budgets matter where the partition is timed
by its own views, as in the top's sign-off.

Every partition port is registered at the partition's doorway. Each side of a path between the top
and a partition gets half the period, counted from the mean arrival of ``clk`` at the doorway
registers. The partition's SDC files give it as half the clock period, 3.75 ns in func and 20 ns in
shift. The partition's sign-off holds its SDC to the same budgets, with an
``sg13g2_buf_4`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 70 10 20

   * - ports
     - dir
     - budget in func
   * - code bus: ``code_valid``, ``code_slot[3:0]``, ``code_half``, ``code_fraction[4:0]``,
       ``code_chips[129:0]``
     - in
     - 3.75 ns, min 0
   * - sweep control: ``sweep_start``, ``sweep_first``, ``sweep_last``, ``sweep_bank``
     - in
     - 3.75 ns, min 0
   * - configuration and readback: ``peak_threshold[15:0]``, ``peak_min_lag[10:0]``,
       ``readback_enable``, ``readback_addr[9:0]``
     - in
     - 3.75 ns, min 0
   * - ``rst_n``, already synchronized at the top
     - in
     - 3.75 ns, min 0
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - 3.75 ns, min 0
   * - peak port: ``peak_valid``, ``peak_rank``, ``peak_found``, ``peak_saturated``,
       ``peak_lag[9:0]``, ``peak_center[15:0]``, ``peak_left[15:0]``, ``peak_right[15:0]``
     - out
     - 3.75 ns, min 0
   * - ``scan_out[3:0]``
     - out
     - 3.75 ns, min 0

The port-budget check times both sides of each of these paths in the assembled block, at the slow
corner in func. In the clean-checkout run it timed 984 partition ports against a mean clock
arrival of 2.207 ns at the doorway registers. Both sides fit their 3.75 ns:

============== ========== ==================================================
side           margin     worst port
============== ========== ==================================================
top            +1.269 ns  ``u_channel0/code_chips[99]``, into the partition
partition      +1.939 ns  ``u_channel2/peak_right[9]``, out of the partition
============== ========== ==================================================

Figures that rest on views
==========================

We wrote the TDC's views from its data sheet, which gives the outline, the four channels and the
output bounds of 0.5 and 2.4 ns. Its typical output time of 1.2 ns is our interpolation, and its
clock-pin load of 5 fF and its output slews are our own values. Every figure below that uses the
TDC is an estimate until the delivered macro is put in its place. All of them are from the
clean-checkout run.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - what it rests on
   * - TDC capture setup +4.387 ns and hold +0.662 ns (slow), +0.512 ns (fast)
     - the TDC view's output bounds and slews, and the hold arc scaled to 0.5 ns at the slow
       corner (estimate)
   * - TDC clock pin to capture flops 0.010 ns (slow), 0.005 ns (fast)
     - the TDC view's clock-pin load (estimate)
   * - no cell and no Metal1 to Metal4 shape in the ring
     - the TDC abstract's outline
   * - no wire of the block over the TDC but in the pin strips
     - the TDC abstract's obstructions of Metal5 and TopMetal1
   * - ``VDD_TDC`` drop 0.050% at 9.6 mW
     - the requirements' 8 mA, spread by the analysis over the abstract's TopMetal1 straps
       (estimate)
   * - DRC of the assembled GDS (862 rules, no marker) and LVS (120,990 instances, 26,595 nets and
       179 ports compared)
     - the TDC as a black box, so neither covers the TDC or its joints with the block
   * - antenna rules of the top on the nets into the TDC
     - the TDC abstract's antenna gate area of 0.1807 um2 on each input, that of the kit's
       ``sg13g2_buf_1``, assumed because the data sheet gives none (estimate)
   * - block power 124.6 mW
     - a TDC view without power, so the TDC's own current is left out

The testbench's photon counts rest on the TDC simulation model, which follows the specification's
rule that the TDC stamps the first hit of each cycle on a channel with no dead time across a clock
edge. The rule is an assumption on the delivered macro, because the data sheet is silent on dead
time and on several hits in one cycle.

The accumulator RAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``) and the code RAMs
(``RM_IHPSG13_1P_256x64_c2_bm_bist``) are the kit's macros, with the kit's Liberty at all three
corners, LEF and GDS, so no figure here rests on a typical-only RAM model. The fast corner pairs
the cells at -40 C with the kit's RAM views at -55 C, the only fast ones it has.

Two results rest on the partition's abstract rather than on its layout. The top's own sign-off
times the partitions by their timing views, which the flat timing above checks against the
netlists and SPEF. The top's DRC takes the partition as a black box, because the partition's own
DRC passed on the same GDS, so spacing between the top's shapes and the partition's inner shapes is
covered only by the abstract's obstructions.

Fill and density
================

Neither GDS has metal fill, and the density rules were not run on either. Both are left to chip
integration. Whether the TDC's ring may take fill is for the analog team to say, because the ring
check here reads only the block's own cells, wires and pins.

Size parameter
==============

The size parameter ``PHOTONS_PER_SWEEP`` is the number of photons a channel loads in a sweep of 128
cycles. Release 1.2's hand-off is built at 5, which gives 5.21 Mcounts/s per channel, and release
1.3's at 8, 8.33 Mcounts/s (section Release 1.3, speed grade 8). The design accepts 4
to 10, against the 4 to 12 of the requirements, and this is a known limit. The two code RAMs serve
four channels at three cycles a photon, and the last photon must start by cycle 127 - D with
D = 7, so 12P <= 130 - D holds only up to P = 10 (Coruh-CORR correlator: specification, section
Code-server budget and the size parameter). An elaboration assertion at both levels stops any other
size, and ``make bench-sizes`` sees it stop P = 3 and P = 11. Both levels must be built with the
same value, because the top does not pass it to the partitions.

Release 1.3, speed grade 8
==========================

Release 1.3 is speed grade 8, release 1.2's function at eight photons a sweep, 8.33 Mcounts/s per
channel (Coruh-CORR correlator: specification, section Speed grade 8). The registers, the ports,
their edges and delays, the clocks, modes and resets, the TDC and its supply, and everything that
this page says of them, are those of release 1.2. The figures in this section come from the
grade's flow build, the layout that ``make`` builds at commit 9de8ccb (run record "Speed grade 8").

What differs from release 1.2's hand-off
----------------------------------------

======================== ================================== ==========================================
item                     release 1.2                        release 1.3
======================== ================================== ==========================================
block macro              ``coruh_corr``                     ``coruh_corr``, the same name and ports
outline                  3,400.32 x 2,268.00 um             3,703.68 x 2,472.12 um (9,155,942 um2)
partition macro          ``corr_channel``                   ``corr_channel_p8``
partition abstract       1,659.84 x 827.82 um               1,811.52 x 929.88 um
partition origins        (20.16, 1,421.28) and (1,719.84,   (20.16, 1,523.34) and (1,871.52,
(north R0, south MX)     1,421.28) um, (20.16, 18.90) and   1,523.34) um, (20.16, 18.90) and
                         (1,719.84, 18.90) um               (1,871.52, 18.90) um
TDC origin               (30.16, 1,051.39) um               (30.16, 1,153.45) um
spare cells              none                               34 groups in each partition, 52 at the top
hand-off folder          ``build/handoff``, ``make          ``build/handoff_p8``, ``make handoff-p8``
                         handoff``
======================== ================================== ==========================================

The partition's files carry its module name (``corr_channel_p8.gds``, ``corr_channel_p8.lef``,
``corr_channel_p8.v``, ``corr_channel_p8_{slow,typ,fast}.lib`` and ``.spef``, and
``sdc/corr_channel_p8_{func,shift}_{slow,typ,fast}.sdc``), and the top's keep the names
``coruh_corr.*`` of release 1.2's table (section Hand-off files). The top's netlist instantiates
``corr_channel_p8``, so it links only with the grade's partition, and release 1.2's top only with
``corr_channel``. ``make handoff-p8`` builds both levels of the grade, writes their views, copies
the files with the TDC's views into ``build/handoff_p8``, writes the flat SDC files, checks each
against its sources and writes the manifest, as ``make handoff`` does for release 1.2. It takes the
SPEF files from the grade's sign-off runs, so ``make signoff-corr_channel_p8`` and
``make signoff-coruh_corr_p8`` must have run before it. Release 1.3 has no ECO, so the top's files
come from the grade's own routed top.

Inside the partition the doorway's 256 signal pins stand in release 1.2's row, on Metal2 and Metal4
at x 720.96 to 938.88 um on the south edge, 236 of them at exactly release 1.2's place and 20 one
track (0.48 um) further west, each on its release 1.2 layer. The east 157.8 um of the wider
doorway has no pins. ``VDD`` and ``VSS`` are on TopMetal1, as before.

The block's pin rows keep their ports, edges, layers and order. They move with the outline:

.. list-table::
   :header-rows: 1
   :widths: 8 44 7 19 22

   * - edge
     - ports
     - pins
     - layers
     - place (um)
   * - west
     - ``spad_hit[3:0]``
     - 4
     - Metal5
     - y 1,213.38 to 1,243.62, level with the TDC's hit pins
   * - west
     - ``clk``, ``rst_n``, ``strobe_code_start``, ``strobe_window_close``
     - 4
     - Metal3 2, Metal5 2
     - y 1,333.50 to 1,503.18
   * - east
     - ``echo_ready``, ``echo_valid``, ``echo_data[63:0]``
     - 66
     - Metal3 33, Metal5 33
     - y 968.94 to 1,503.18
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``
     - 52
     - Metal2 26, Metal4 26
     - x 1,827.84 to 1,856.64
   * - north
     - ``reg_ack``, ``reg_rdata[31:0]``
     - 33
     - Metal2 17, Metal4 16
     - x 1,857.12 to 1,875.36
   * - south
     - ``scan_en``, ``scan_in[7:0]``
     - 9
     - Metal2 5, Metal4 4
     - x 1,835.52 to 1,851.84
   * - south
     - ``scan_out[7:0]``
     - 8
     - Metal2 4, Metal4 4
     - x 1,853.76 to 1,867.68

The central channel lies at x 1,831.68 to 1,871.52 um. ``VDD`` and ``VSS`` keep their TopMetal2
straps of 10 um at a 40 um pitch, now with centres at y 28.9 to 2,428.9 um (``VDD``) and 48.9 to
2,448.9 um (``VSS``), and ``VDD_TDC`` has its four pins at y 1,188.9 to 1,308.9 um, on the tracks
of the digital ``VDD`` straps in the TDC's rows. The places are read from the flow build's final
DEF.

Spare cells
-----------

Release 1.3 carries spare cells in the partition and in the top, so that a later change of the
logic can be made in the metal and via layers alone, with every cell and the fill left where they
are. Release 1.2 has none. The place stage adds them when ``SPARE_PITCH`` gives the pitch of their
grid in um, and both levels of the grade are built with 175 um.

The spares come in groups of 13 cells side by side in one row, with two free sites between
neighbours. Every input is tied low through a tie cell of its own group, which serves at most 8
inputs, the kit's fanout limit. Every output is left open, and the tie-high cell drives nothing.

=================== ======== ============================================================
cell                count    inputs
=================== ======== ============================================================
``sg13g2_inv_2``    1        tied low
``sg13g2_buf_2``    1        tied low
``sg13g2_nand2_1``  1        tied low
``sg13g2_nor2_1``   1        tied low
``sg13g2_and2_1``   1        tied low
``sg13g2_or2_1``    1        tied low
``sg13g2_a21oi_1``  1        tied low
``sg13g2_mux2_1``   1        tied low
``sg13g2_dfrbp_1``  1        ``D``, ``CLK`` and ``RESET_B`` tied low, so the flop is held in
                             reset with ``Q`` low
``sg13g2_tielo``    3        the first serves the inverter, buffer, nand2, nor2 and and2, the
                             second the or2, a21oi and mux2, the third the flop
``sg13g2_tiehi``    1        output open
=================== ======== ============================================================

A group is 41.76 um of cells in a row of 3.78 um, 157.9 um2, and spans 53.3 um with its free
sites. The spares are counted in the utilization like any other cell, and the partition's outline
is sized for them (specification, section Speed grade 8). The spare flop is a plain flop, not a
scan flop, and sits in no chain. The scan chains and their lengths are those without spares, so
"every flip-flop is a scan flip-flop" holds for the functional flops only. A flop taken into use by
a change is not scanned.

The grid points are spread evenly over the core, ``round(width / 175)`` columns by
``round(height / 175)`` lines, each at the middle of its cell of the grid. A group is placed in
the row nearest its point and may move by up to a quarter pitch (43.75 um) along or across the
rows to find room. It must lie within one row segment, which keeps it clear of every macro and
its 10 um halo, since the rows are cut there, and it must not touch a placement blockage or
region. At the top that keeps the spares out of the TDC ring, the ``tdc_capture`` strip, the
channels between the partitions, the corridor across the spine, the gaps beside the code RAMs and
the repeaters' regions. A point without room gets no group. Every spare cell is placed before the
first placement and fixed, so the placer spreads the logic round the groups and no later stage
moves them.

======================= ============ ====== ===== ===== ========== ==============
level                   grid points  groups gates flops tie cells  cell area
======================= ============ ====== ===== ===== ========== ==============
``corr_channel_p8``     10 x 5       34     272   34    136        5,367 um2
``coruh_corr``          21 x 14      52     416   52    208        8,208 um2
======================= ============ ====== ===== ===== ========== ==============

The counts are from the flow build's place logs and listings. In the partition 30 groups lie in
the band between the RAM pairs and four in the gaps between the RAMs of a pair, two of them in the
doorway, and at the top all 52 lie in the spine, at y 971.46 to 1,493.10 um. The gates are about
0.9% of the partition's 28,996 placed standard cells and 1.4% of the top's 29,225 (fill left
out). Where the grid has a group at every point, the nearest group is at most about
175 / sqrt(2) = 124 um from a cell. That does not hold where points have no group: measured on the
routed layouts, the nearest group is up to 157 um from a cell of the partition and up to 973 um
from one of the top, whose channels, corridor and repeater regions hold none (run record "ECO 2",
section Reach of the spares).

The place stage writes ``spare_cells.tsv`` into the level's build folder, with one line for each
spare cell: name, cell, and x and y of its lower left corner in um. Names are
``spare_xII_yJJ_KIND``, where ``II`` and ``JJ`` are the grid column and line and ``KIND`` is
``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``a21oi``, ``mux2``, ``flop``,
``tielo0`` to ``tielo2`` or ``tiehi``. The tie nets are ``spare_xII_yJJ_low0`` to ``low2``. The
place of every group at both levels is in the generated page "Spare groups, speed grade 8", which
``scripts/spare_table.py`` writes from the two listings of the flow build. A partition group's
place is in the partition's own coordinates. In the chip it moves with the partition's origin, and
in the south partitions (MX) its row is mirrored about the partition's horizontal centre line.

A change picks the nearest group from the listing. For each gate taken into use its inputs are
cut from the tie net and wired to the new nets, and its output is wired to the load. An input
that the change does not need stays tied, or goes to the group's tie-high output where it must be
a 1 (an and2 used as a buffer, for example). Only wires and vias change, so the frozen check of
the change's own configuration can keep ``placement`` and ``base_layers``, with the spares'
names in ``except`` for ``netlist``.

A flop taken into use needs a clock. Its ``CLK`` is cut from the tie net and wired to a leaf net
of the clock tree near the group, and ``RESET_B`` to the level's reset net. Each leaf may drive 8
sinks at most, the kit's fanout limit on clock nets too, so the leaf must have fewer than 8. In a
trial of release 1.2's partition with spares, 486 of the 724 leaf nets had room for one more. The
new sink changes that leaf's arrival by a few picoseconds, which the change's own timing run must
show.

Before the grade's floorplan existed, the sign-off checks were run on trial layouts of release
1.2's partition and top built through routing with spares at 175 um. Every check that was run
passed with no new entry in the configurations. The register checks leave the spares out: equiv
and rtl compared 5,011 registers, exactly those of the layout without spares, because a register
whose output is read by nothing is not compared. The structure check counts no constant output or
unread input on them, since their outputs have no nets and their inputs are driven by tie cells.
The flop's clock pin is constant, so the timing checks count it neither as a register without a
clock nor as an unconstrained endpoint. The trial partition measured 52.6% on release 1.2's
outline, over the floorplan check's window of 51.5 to 52.5%, which is why the grade's floorplan
sizes the partition for the spares. The grade's own partition measures 52.0% at finish.

Release 1.4, ECO 2
==================

Release 1.4 is release 1.3 with ECO 2, counter reads that clear (interface specification, section
Counter reads that clear; run record "ECO 2"). While ``CONTROL.READ_CLEARS`` is set, a read of an
event counter returns its count and clears it. The change is made in the top's metal and via layers
alone, from spare cells that release 1.3 already holds, so no cell of the top is added, moved,
removed or resized, and the partition does not change. ``make handoff-eco2`` writes the hand-off
into ``build/handoff_eco2`` with the top's files from ECO 2's database and sign-off, and fails
unless the top's abstract and every partition and TDC file equal release 1.3's hand-off. It lists
the files that differ in ``build/handoff_eco2_differs.txt``.

What differs from release 1.3's hand-off
----------------------------------------

An integrator of release 1.3 receives these files anew: the top's GDS and netlist, its three SPEF
files, its three timing views and its six SDC files. The timing views move by at most 0.44 ps,
from the rerouted wires of the clock leaf and the nets that the ECO touched. The SDC files differ
only in the reference pin of the port budgets, another register near the mean clock arrival
(``u_bus_west.out_code_chips[23]`` in place of ``u_peak_refine.g_channel[0].g_rank[0].left[5]`` in
the slow functional file), since the new sink moved the mean by 0.4 ps. The figures are from the
release run of commit f965fab (run record "ECO 2"). The top's
abstract is the same file, byte for byte, and so the outline, the pins, the supply straps and the
obstructions stay as they are. Every partition file and the TDC's files are release 1.3's.

The GDS differs from release 1.3's only in the top cell, on these layers (``make eco2-masks``,
which compares every cell of both files and its instances layer by layer):

=========== ======================================================
layers      change
=========== ======================================================
Metal2-5    wires of the 40 nets that the ECO routed again
Via1-4      their vias
Metal1      the bottom pads of new Via1 cuts
=========== ======================================================

Every other mask is unchanged: the base layers (wells, active, poly, the implants and contact),
TopVia1, TopMetal1, TopVia2 and TopMetal2. A mask shop therefore needs new Metal1 to Metal5 and
Via1 to Via4 masks alone. The check would fail on a changed base layer, TopVia2 or TopMetal2, or a
layer outside the plan's list.

Spare cells taken and left
--------------------------

The ECO takes 12 gates and one flop from three groups of the top, all in the spine next to
``config_regs``, whose first cells stand at (2,173.44, 1,319.22), (2,347.68, 1,319.22) and
(2,347.68, 1,145.34) um. The generated page "ECO 2 cells" lists each cell with its place and nets.

================= ========================================= ====================================
group             taken, with its new function              left
================= ========================================= ====================================
``spare_x12_y07`` nor2 and and2 (read term), mux2 and flop  inv, buf, nand2, or2, a21oi
                  (``READ_CLEARS`` and its next state)
``spare_x13_y07`` a21oi and inv (the counters' new strobe),  or2, flop
                  nor2, nand2, and2 and buf (copies of the
                  strobe's decode), mux2 (bit 1 of the
                  ``CONTROL`` read value)
``spare_x13_y06`` nand2 and buf (copies of the strobe's     inv, nor2, and2, or2, a21oi, mux2,
                  decode)                                   flop
================= ========================================= ====================================

The top keeps 404 free spare gates and 51 free spare flops in 52 groups, 49 of them whole, and each
partition keeps all its 34 groups. The ``READ_CLEARS`` flop is clocked by ``clknet_leaf_53_clk``,
which now has eight sinks, the kit's limit, and reset by ``reset_branch_3_3`` of the core reset
tree. It is a plain flop in no scan chain, so scan can neither load nor observe it, and full scan
does not hold for ECO 2 (specification, section ECO 2, and design review, case E6). A test program
must treat it as a cell whose value is unknown after a shift and 0 after ``rst_n``. The chains and
their lengths are release 1.3's.

A later change should measure its reach from the routed layouts rather than from the grid: the
nearest group is up to 157 um from a cell of the partition and, in the top's spine, up to 367 um
from a cell of a bus repeater's region. The top's channels and corridor hold no group (run record
"ECO 2", section Reach of the spares).

Release 1.5, new base of speed grade 8
======================================

Release 1.5 has release 1.4's function, counter reads that clear included, built from its own copy
of the sources with ECO 2's change in ``config_regs`` as ordinary RTL (Coruh-CORR correlator:
specification, section Scan and clock gating). It is a new layout of both levels on release 1.3's
floorplan, so the block's die, outline, ports and signal pins, and everything this page says of
the registers, ports, clocks, modes and resets, are those of releases 1.3 and 1.4. The figures in
this section come from the release run of commit 2e761ef (run record "New base of speed grade 8",
section Release run).

What differs from release 1.4's hand-off
----------------------------------------

======================== ================================== ==========================================
item                     release 1.4                        release 1.5
======================== ================================== ==========================================
block outline, ports,    release 1.3's                      the same: the sign-off's frozen check
signal pins                                                 finds 0 changes of ports, pins, pin order
                                                            and outline against release 1.3's top
supply pins              a 10 x 10 um square and a 2 x 10   the square alone, its own port, at each
                         um strip at each ``VDD`` and       of the same 238 places (117 ``VDD``, 117
                         ``VSS`` place                      ``VSS``, 4 ``VDD_TDC``)
partition macro          ``corr_channel_p8``                ``corr_channel_p8lp``, the same size and
                                                            pin shapes; its antenna figures and
                                                            obstructions follow the new routing
``READ_CLEARS`` flop     a spare flop in no scan chain      a scan flop, element 411 of top chain 2
scan chains              31,962 flops, longest 4,076        31,963 flops, longest 4,076 (chain 5 has
                                                            3,985)
top spare groups         52 in the spine                    54: 52 on the grid and one at the centre
                                                            of each bus repeater's region
                                                            (``spare_bus_west_x00_y00_*``,
                                                            ``spare_bus_east_x00_y00_*``)
power view figure        whole workload run                 photon stream (see below)
hand-off folder          ``build/handoff_eco2``             ``build/handoff_p8lp``, ``make
                                                            handoff-p8lp``
======================== ================================== ==========================================

The block's files keep the names ``coruh_corr.*``, and the partition's carry its module name
(``corr_channel_p8lp.gds``, ``.lef``, ``.v``, ``_{slow,typ,fast}.lib`` and ``.spef``). The top's
netlist instantiates ``corr_channel_p8lp``, so it links only with this release's partition. The
Liberty views and SPEF files are new, since both levels are placed and routed again. ``make
handoff-p8lp`` builds them by the rules of ``make handoff-p8`` and checks each view and flat SDC
file in the same way. It also compares the abstract's supply pins with release 1.3's by place,
layer and net.

We dropped the strips because a strip and a square at the same strap end are one connection
given twice, and the strips of a net formed a single port across both edges. A router that joins
one square now sees exactly one pin shape. The squares are where they were, so a chip grid that
met release 1.3's squares meets release 1.5's.

Power and drop
--------------

Releases 1.1 to 1.4 reported power as the average of the whole workload run, of which 77.6% is the
stopped code load (run record "Power split of speed grade 8"). Release 1.5 signs off power and
drop over the photon stream, from the first sweep to the last echo record. That window is what a
supply must deliver in operation. The whole run's figure of the same layouts is given beside it
from the study configurations ``signoff/*_p8lp_whole.toml``.

=============== ============================ ============================
figure          release 1.5, photon stream   release 1.5, whole run
=============== ============================ ============================
block           352.21 mW                    137.49 mW
partition       80.72 mW                     28.76 mW
drop, top grid  0.148%                       0.107%
drop, partition 0.042%                       0.032%
=============== ============================ ============================

Release 1.3's layouts measured 351.33 mW (block) and 80.26 mW (partition) over the same stream.

Release 1.6, power recovery
===========================

Release 1.6 has release 1.5's function, floorplan and pins. It adds clock gates that run a unit's
clock only while the unit has work, one at the root of each partition's tree and others inside the
units of both levels, and it skips the accumulator reads and writes of a middle sweep whose batch is
empty (Coruh-CORR correlator: specification, section Power recovery). Nothing that the pins or
software see changes. The registers, the records, the window latency of 333 and 342 cycles and the
cycles in which each counter counts are those of release 1.5. The figures in this section come from
the release run of commit a9a81b2 (run record "Power recovery of speed grade 8").

What differs from release 1.5's hand-off
----------------------------------------

========================= ================================= =========================================
item                      release 1.5                       release 1.6
========================= ================================= =========================================
block outline, ports,     release 1.3's                     the same, judged by the sign-off's frozen
signal and supply pins                                      check and the supply pin comparison
partition macro           ``corr_channel_p8lp``             the same name, size and pin shapes
                                                            (``make p8lp-outline``), with antenna
                                                            figures and obstructions from the new
                                                            routing
partition timing views    clock insertion of the tree       clock insertion with the root gate's
                          alone, mean 1.318 ns slow         delay, mean 1.534 ns slow and 0.649 ns
                                                            fast
clock arrival at the      mean 2.058 ns slow                mean 2.548 ns slow, 1.101 ns fast
top's registers
power view figure         photon stream                     photon stream, with the goals below
hand-off folder           ``build/handoff_p8lp``            ``build/handoff_p8lp``, ``make
                                                            handoff-p8lp``, which builds release
                                                            1.6 by default
========================= ================================= =========================================

Every file of both levels is new, since both are synthesized, placed and routed again. The files
keep release 1.5's names, so the files of the two releases must not be mixed.

Timing views and clock insertion
--------------------------------

The partition's clock now passes a root gate before its tree. Its enable comes from three doorway
registers (``sweep_start``, ``code_valid`` and ``readback_enable``), which stay on the free-running
clock ahead of the gate, and from a counter that holds the gate open for a tail of 160 cycles after
them, since the partition has no ``RUNNING`` pin. The partition's Liberty views carry the gate's
delay in the clock insertion of every register behind it, so a top that times the partition by its
views sees the later arrival without any change of constraints. The doorway paths absorb it within
their port budgets of half the period a side, with 0.199 ns left on the top side and 1.221 ns on
the partition side (slow corner, functional mode).

The top's clock tree is built again against those views, so the mean clock arrival at the top's
registers, from which every port delay of the top counts, moves as the table shows. The chip's
clock must reach the logic outside the block at that arrival, and the SDC files of this release
hold the new reference pins.

Power and drop
--------------

The goals are 90% of release 1.3's power over the photon stream at both levels, by the sign-off's
figure and with the memories counted at their accesses. The code load and the whole run are
reported beside them.

======================================= =========== ============= =============== ===========
figure                                  release 1.6 release 1.5   release 1.3     goal, limit
======================================= =========== ============= =============== ===========
block, photon stream                    243.60 mW   352.21 mW     351.33 mW       316.19 mW
partition, photon stream                55.83 mW    80.72 mW      80.26 mW        72.23 mW
block, stream, memories by accesses     265.79 mW   355.79 mW     354.90 mW       319.41 mW
partition, stream, memories by accesses 60.56 mW    80.79 mW      80.34 mW        72.30 mW
block, code load                        16.45 mW    104.84 mW     103.48 mW       51.74 mW
partition, code load                    1.72 mW     20.84 mW      20.30 mW
block, whole run                        50.31 mW    137.49 mW     136.25 mW
partition, whole run                    9.71 mW     28.76 mW      28.23 mW
drop, top grid, stream, VDD and VSS     0.109%,     0.138%,       0.150%,         2%
                                        0.118%      0.148%        0.160%
drop, partition, stream, VDD and VSS    0.031%,     0.036%,       0.043%,         1%
                                        0.032%      0.042%        0.038%
drop, ``VDD_TDC``                       0%, no load not reported  0.056%          2%
                                        in its view
======================================= =========== ============= =============== ===========

Release 1.3's and 1.5's figures come from the tables of ``make power-split`` (run record "Power
recovery of speed grade 8"), release 1.3's drop of ``VDD_TDC`` from the project's checks on speed
grade 8. The access-count reading is that of ``make power-access``, whose goals are 90% of release
1.3 read the same way.
The code load falls most, from 104.84 to 16.45 mW, since the partitions' clocks stop once their
last records have left, but the supply must still be sized for the stream.

Release 1.7, core reset
=======================

Release 1.7 has release 1.6's data path, floorplan and pins. Two things change for software and for
the chip's reset. The new register ``NO_CORE_RESET`` (0x000C) is set by writing 1 and cleared only
by ``rst_n``. A frame reader writes 1 to it before the settings and reads it after each frame's
counter reads, and 0 there means that the frame met a core reset (interface specification, section
Counter reads that clear). ``READ_CLEARS`` at 0 is no sure sign, because a ``CONTROL`` write held by
the port through ``rst_n``, or computed from a read made before it, sets it again. The flops at the
RAMs' address, data and mask pins and the code server's access registers have no reset, so an
``rst_n`` that meets a RAM write can only cut that write (Coruh-CORR correlator: specification,
section Clocks, resets and modes).

Every file of both levels is new, since both are synthesized, placed and routed again, and the files
keep release 1.6's names. The top's ECO stage now holds the top's side of each path out of a
partition to half the period, from the mean clock arrival at the top's registers. The worst top side
is +0.386 ns and the worst partition side +0.911 ns (slow corner, functional mode), the block draws
241.14 mW over the photon stream and a partition 55.15 mW, and the drop is 0.109% and 0.113% on the
top's ``VDD`` and ``VSS`` (release run of commit bd65f60, run record "Core reset of release 1.7").

Release 1.7.1, placer seeds
===========================

Release 1.7.1 is release 1.7's RTL, registers, floorplan and pins, laid out again. The partition
places ``peak_pick``'s registers and their logic with more room, and the top's clock stage plans its
reset tree at every placer seed (run record "Placer seeds of release 1.7"). Every layout
file and timing view of both levels is new, under release 1.7's names, and the partition's abstract
keeps its outline and pins. The worst top side is +0.455 ns and the worst partition side +1.088 ns
(slow corner, functional mode), the block draws 250.70 mW over the photon stream and a partition
57.59 mW, and the drop is 0.106% and 0.111% on the top's ``VDD`` and ``VSS`` (release run of
commit a99a3c0).

What was not checked
====================

- The top's timing views and abstract, and the hand-off folder with its checks (``make handoff``),
  were not built in the clean-checkout run, because ``make signoff`` does not need them. They were
  built and checked in the release run of commit 8f66beb, on the same layouts.
- The flat SDC files are compared with their sources only by the router's timer, in
  ``make handoff``, and the sign-off command has not read them. OpenSTA 3.1.0 read all twelve
  files of the hand-off built at commit 4b4b093 into the hand-off netlists without a warning, in a
  session outside make, but its timing with them was not compared with the sources.
- A few items of the project's checks still have no planted fault of their own: the parasitics,
  hold and TDC capture items of flat timing, the clock tree's tree and sinks items, and the
  partition floorplan's items other than utilization and RAM orientation (verification plan).
- Density rules and metal fill (see Fill and density).
- The TDC itself. Its layout is not in the GDS, so DRC, LVS and the ring check cover only its
  abstract, and the antenna check judges the nets into its inputs against an assumed gate area
  (see Figures that rest on views). That its own Metal5 and
  TopMetal1 hold nothing but the pins and straps must be checked on the delivered layout. Its
  timing, clock-pin load, supply current, pulse limits and its handling of several hits in one
  cycle are taken from the data sheet or assumed (see Figures that rest on views).
- Clock slew. The constraints set no limit on it, so no check of ours measures it. Sign-off
  reports it, 54 ps in the partition and 61 ps at the top in the clean-checkout run.
- The testbench holds ``scan_en`` low in every run but one and does not exercise the chains or the
  clock gates' test enable. The chains are checked only by the shift simulation of the routed
  netlists, and no test patterns were generated.
- The testbench drives the register port with one phase of ``reg_clk`` to ``clk`` in each run.
- Eight mutants survive the testbench in the clean-checkout run, four at each level. At the top
  these are 2 of the 30 drawn over all modules and 2 of the 20 drawn in control logic, and in the
  partition 1 of 30 and 3 of 20. The Coruh-CORR verification plan (section Mutants) explains why
  none of them changes what the pins show in legal operation.
- The size parameter accepts 4 to 10, not the 4 to 12 of the requirements (see Size parameter).
- Release 1.3's figures on this page come from the grade's flow build, which is the layout that
  its recording and release runs signed off (run record "Speed grade 8").
