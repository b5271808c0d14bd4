Spare cells
===========

Speed grade 8 carries spare cells in the partition and in the top, so that a later change of the
logic can be made in the metal and via layers alone, with every cell and the fill left where they
are. Release 1.2 has none. The place stage adds them when ``SPARE_PITCH`` gives the pitch of
their grid in um, and both levels of the grade are built with 175 um.

Groups
------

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

A group is 41.76 um of cells in a row of 3.78 um, 157.9 um2, so at a pitch of 175 um the spares
take about 0.5% of the free area of either level. They are counted in the utilization like any
other cell.

The spare flop is a plain flop, not a scan flop, and sits in no chain. The scan chains and their
lengths are those without spares, so "every flip-flop is a scan flip-flop" holds for the
functional flops only. A flop taken into use by a change is not scanned.

Places
------

The grid points are spread evenly over the core, ``round(width / 175)`` columns by
``round(height / 175)`` lines, each at the middle of its cell of the grid. A group is placed in
the row nearest its point and may move by up to a quarter pitch (43.75 um) along or across the
rows to find room. It must lie within one row segment, which keeps it clear of every macro and
its 10 um halo, since the rows are cut there, and it must not touch a placement blockage or
region. At the top that keeps the spares out of the TDC ring, the ``tdc_capture`` strip, the
channels between the partitions and the gaps beside the code RAMs. A point without room gets no
group, so in the partition the spares lie in the band between the RAMs and in the doorway, and at
the top in the spine. Every spare cell is placed before the first placement as FIXED, so the
placer spreads the logic round the groups and no later stage moves them.

The place stage writes ``spare_cells.tsv`` into the level's build folder, with one line for each
spare cell: name, cell, and x and y of its lower left corner in um. Names are
``spare_xII_yJJ_KIND``, where ``II`` and ``JJ`` are the grid column and line and ``KIND`` is
``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``a21oi``, ``mux2``, ``flop``,
``tielo0`` to ``tielo2`` or ``tiehi``. The tie nets are ``spare_xII_yJJ_low0`` to ``low2``.

Counts at a pitch of 175 um, from trial runs of the place stage (the grade's partition on its
power-grid database, the top on release 1.2's, since the grade's top had no floorplan yet):

======================= ============ ====== ===== ===== ========== ==============
level                   grid points  groups gates flops tie cells  cell area
======================= ============ ====== ===== ===== ========== ==============
``corr_channel_p8``     10 x 5       34     272   34    136        5,368 um2
``coruh_corr``          19 x 13      47     376   47    188        7,420 um2
======================= ============ ====== ===== ===== ========== ==============

The grade's top keeps release 1.2's spine height and is wider, so it should get a few groups more
than release 1.2's 47. The gates are about 1% of the partition's cells and 1.4% of the top's,
since the top is less dense. From any placed cell the nearest group is at most about
175 / sqrt(2) = 124 um away, and the wire of such a run adds well under 0.05 ns by the kit's wire
estimate.

Using a spare
-------------

A change picks the nearest group from the listing. For each gate taken into use its inputs are
cut from the tie net and wired to the new nets, and its output is wired to the load. An input
that the change does not need stays tied, or goes to the group's tie-high output where it must be
a 1 (an and2 used as a buffer, for example). Only wires and vias change, so the frozen check of
the change's own configuration can keep ``placement`` and ``base_layers``, with the spares'
names in ``except`` for ``netlist``.

A flop taken into use needs a clock. Its ``CLK`` is cut from the tie net and wired to a leaf net
of the clock tree near the group, and ``RESET_B`` to the level's reset net. Each leaf may drive 8
sinks at most, the kit's fanout limit on clock nets too, so the leaf must have fewer than 8. In a
trial of the release partition with spares, 486 of the 724 leaf nets had room for one more. The
new sink changes that leaf's arrival by a few picoseconds, which the change's own timing run must
show.

Sign-off and the spares
-----------------------

We ran the sign-off checks on trial layouts of release 1.2's partition and top built through
routing with spares at 175 um. Every check that was run passed with no new entry in the
configurations. The register checks leave the spares out: equiv and rtl compared 5,011
registers, exactly those of the layout without spares, because a register whose output is read
by nothing is not compared. The structure check counts no constant output or unread input on
them, since their outputs have no nets and their inputs are driven by tie cells. The flop's clock
pin is constant, so the timing checks count it neither as a register without a clock nor as an
unconstrained endpoint.

The partition's own utilization target needs the spares in its outline. The routed trial
partition measured 52.6% against the 52.2% of release 1.2 on the same outline, which is over the
window of 51.5 to 52.5% of the floorplan check. The grade's floorplan must therefore size the core
for the cells and the spares at 52%.
