=================
Integration notes
=================

Coruh-CORR is handed over as one block, ``coruh_corr``, with its four ``corr_channel``
partitions already placed inside it. This page lists what chip integration receives, how it is
built, and which figures rest on a view rather than on a layout.

Hand-off
========

``make signoff`` builds every item below from a clean checkout; ``make handoff`` copies them into
``build/handoff``.

================================= ===================================================================
item                              file (under ``build/``)
================================= ===================================================================
assembled GDS                     ``coruh_corr/final.gds``
partition GDS                     ``corr_channel/final.gds``
netlists                          ``coruh_corr/final.v``, ``corr_channel/final.v``
parasitics                        ``coruh_corr/final.spef``, ``corr_channel/final.spef``
abstract of the partition         ``corr_channel/corr_channel.lef``
partition timing views            ``corr_channel/corr_channel_{slow,typ,fast}.lib``
TDC views (in the repository)     ``views/tdc_4ch.lef``, ``views/tdc_4ch_{slow,typ,fast}.lib``
constraints                       ``constraints/coruh_corr_{func,shift}.sdc`` with the budgets and
                                  drive files they source
================================= ===================================================================

The partition abstract is 1,759.68 x 971.46 um, with its signal pins on Metal2 and Metal4 in the
doorway at the middle of its south edge and its supply pins VDD and VSS on TopMetal1. Each timing
view was written in a session with only its own corner loaded, from constraints without driving
cells, so that the fast view carries the fast clock-to-output.

Ports and budgets
=================

The top's ports, their edges and their delays are in the interface specification. Every partition
port is registered at the doorway, and each side of a path between the top and a partition has
3.75 ns, half the period, counted from the mean clock arrival at the port registers. The register
port's address, data and read data cross between ``reg_clk`` and ``clk`` as held buses with a
maximum delay of 7.5 ns; only the request and acknowledge pass through synchronizers.

Supplies
========

``VDD`` and ``VSS`` enter on TopMetal2 at the west and east edges. ``VDD_TDC`` has its own
TopMetal2 pin on the west edge, reaches only the TDC, and is never joined to ``VDD``; its ground is
the common ``VSS``. The static drop budget of 3% on the core rail is 2% at the top and 1% in the
partition, and the TDC supply has 2%.

The TDC
=======

The TDC (``tdc_4ch``) is a black box whose views the project wrote from its data sheet: an abstract
of 320 x 160 um with its signal pins on Metal5 and its supplies on TopMetal1, and timing views
whose clock-to-output is 2.4 ns (slow), 1.2 ns (typical, an interpolation) and 0.5 ns (fast). The
TDC itself has no layout here, and the integrator places the analog team's GDS in the 10 um ring
that the floorplan keeps free of cells and of Metal1 to Metal4.

These figures rest on the TDC views and must be checked again against the delivered macro: the
setup and hold slack of the ``tdc_capture`` registers, the TDC clock pin's skew to them, the
TDC's share of the power and of the drop on ``VDD_TDC``, and the DRC and LVS of the die, in which
the TDC is a black box.
The specification also takes the TDC to stamp the first hit of each cycle on a channel with no
dead time across a clock edge (Coruh-CORR correlator: specification, section Time base). A dead
time longer than about 0.2 ns would lose photons that the testbench counts as loaded.

The accumulator and code RAMs are the kit's; their timing views are the kit's own at all three
corners.
