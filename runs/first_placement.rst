================
First placement
================

Both levels went through floorplan, scan swap, power grid and placement on the trial netlists
(commit e186d33 for the stages). Timing is at the slow corner with ideal clocks and the 5%
derates; utilization is the specification's definition.

Partition
=========

At the plan's 1,640 x 895 um the scan twins (64 instead of 49 um2 a flop) brought the cell area to
579,806 um2, so the floorplan came out 1,639.7 x 1,050.8 um for the 52% target, at 47.4% before the
clock tree. Placement met timing with +0.81 ns and no negative slack. The global-route estimate
overflowed on 2 gcell edges, the tightest at 97%. The 255 doorway pins sit 0.81 um apart over
206 um. The four chains hold 1,657 to 1,658 flops each. All four stages together took about 7 s.

With that height the die would be 1.28:1, not the required 1.5:1. A trial with a 350 um doorway
gave 1,756 x 975 um partitions and a 3,600 x 2,364 um die (1.52:1), placed at +0.34 ns with the
tightest gcell at 104%. We take that outline.

Top
===

With a 360 um spine the top logic sat at 73% and overflowed, so the floorplan now sizes the spine
from the netlist (474 um). Routing crowded where the south channel meets the strip under
``code_ram1`` (225%); soft placement blockages in the central channels brought the tightest gcell
to 112%. Gaps of 0 and 60 um between that RAM and the partitions were worse.

Setup failed by 3.04 ns, all of it on paths from the scan ports: the flow constraints gave
``scan_en`` 3.75 ns of input delay into a die-wide net whose partition pins also take 3.75 ns.
Without those paths the top placed at +0.11 ns. The fix is in the flow constraints: ``scan_en``
only changes with the clocks stopped, so it is timed against the shift period.

Not checked at this stage: clock tree, hold, shift mode, antennas and routing.
