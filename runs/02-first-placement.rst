.. ===========================================================================
.. 02-first-placement.rst  Placement of the delay-mapped netlist
.. ===========================================================================

============================================
Run 02: Placement of the 88,000-Cell Netlist
============================================

The first complete pass of the project's own stages (floorplan, taps, power
grid, scan, timing-driven global placement, chain stitching and resizing) ran
on the netlist of run 01a, synthesized with ABC's delay mapping, at 8
threads. It showed that the stages work end to end at full size and decided
that this netlist is not the one to keep.

The stage reports gave the figures below (setup at ss_100C_1v60, hold at
ff_n40C_1v95, functional mode).

==================  =======  ========  ==========  ========  ========
Stage               Cells    Util. %   Band %      WNS ns    Hold ns
==================  =======  ========  ==========  ========  ========
3_1_global_place    95,747   58.15     83.24       +1.210    -0.003
3_2_stitch          95,747   58.15     83.24       +1.135    -0.003
3_3_resize          96,840   59.41     84.47       +1.135    +0.049
==================  =======  ========  ==========  ========  ========

Timing was met with margin, but the band between the macro rows started at
84% density against the plan's 55%, and global placement took 4,017 s,
most of it in the timing-driven repair pass over 96,000 cells. Both follow
from the doubled cell count.

Fix. The RTL was pipelined so that the stock adder map with Booth
multipliers meets timing at synthesis (run 01c and the commit that followed),
which brought the netlist to 40,838 cells. Run 03 places that netlist.

Not run: detailed placement of this netlist, which was stopped when the new
netlist was ready.
