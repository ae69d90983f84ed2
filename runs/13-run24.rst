.. ===========================================================================
.. 13-run24.rst  SRAM abstract from the macro's GDS
.. ===========================================================================

==================================================
Run 24 and Its Probes: SRAM Abstract from Its GDS
==================================================

Run 23 left one class open: routing, with 35 met4 spacing markers between
the router's wires and the SRAM abstract's obstruction, at the same places
in runs 21 to 23. Probe 23d had found no met4 of the SRAM's GDS within
0.6 um of any of them. This record covers the fourth attempt on that class,
the probes that supported it, and run 24, ``make signoff`` on a clean clone
of the commit that made it.

1. Cause
========

The kit's abstract of sky130_sram_1kbyte_1rw1r_32x256_8 obstructs met4 over
the whole macro inside a 0.62 um ring (184,842 um2 merged). Along the two
edges that carry the met4 signal pins (the south and north edges in the
macro's own frame) it fills the band between the ring and the large middle
rectangle (y from 0.62 to 1.66 um, and from 395.84 to 396.88 um) with
rectangles that end 0.6 um from each pin. The macro's GDS draws no met4 in
those bands apart from the pin strips. Read with KLayout, the GDS holds
5,713 um2 of met4 drawing (layer 71/20), of which 2,768 um2 are the pin
shapes of the abstract.

Near the first marker of run 23 (``gen_memory[0].coef_sram``, mapped into
the macro's frame at x = 308.78, y = 0.44 um), the abstract has the
``dout0[27]`` pin at 309.4 to 309.78 um and the obstruction rectangle
303.58 0.62 308.8 1.66; the GDS has met4 only at the pin strips 302.6 to
302.98 and 309.4 to 309.78 (from y = 0 to 3.0 um). The router leaves each
pin along the ring, below y = 0.62 um, and keeps there 0.355 um from the
filling, where a merged obstruction asks the wide-metal spacing of 0.4 um;
at the clk1 pins of port 1 the route passes 0.065 um from it. The sign-off
DRC reads the SRAMs as black boxes with their pin shapes only (its checked
GDS holds no SRAM cell, and no met4 of the macro apart from the pins), so
no check had read the layout with the macro's own metal.

2. Changes
==========

Commit 79a40b4:

- flow/sram_abstract.py, run by the set-up script with KLayout, writes the
  run-time SRAM LEF. It keeps the kit's met4 obstruction outside the two pin
  bands, and in them puts the GDS's met4 (all levels) less the abstract's
  pin shapes, which leaves the pin strips' continuation from the pin's end
  to the middle rectangle. Every other layer, pin and size is the kit's. The
  obstruction falls by 816.9 um2 and gains 24.62 um2 of drawn metal, in 115
  rectangles (136 before). The flow, the views and the sign-off command read
  the same file.
- ``make check-sram-drc`` (scripts/check_sram_drc.sh with
  scripts/sram_edge_clip.py) cuts 16 windows along the SRAM pin edges from
  the streamed GDS, which holds the SRAMs' full GDS, and runs the kit's
  KLayout deck with its back-end rules on them (verification plan, 4.8). It
  is a step of ``make signoff`` and has a fault in the sign-off
  configuration (``sram_edge_met4``).
- The routing row of signoff/pending is removed.

3. Probes
=========

Probe 24a read run 23's routed layout as DEF (final/parowan_ec.def) with
the platform's LEFs and the new SRAM LEF, and ran the router's checker
(``drt::check_drc``) over the whole die at 4 threads:

.. code-block:: text

   met4 obstructions 115
   MARKERS 0

The same checker on run 23's final database with the kit's abstract gave
``MARKERS 35``, all ``Metal Spacing`` on met4 at the places of the
sign-off routing check. A first form of the probe, which took the
obstruction off the master inside the database and added the new one, gave
35 as well: ``dbBox_destroy`` leaves a frozen master's obstructions in
place (136 before and after), so that form checked the union of both and
was dropped.

Probe 24b ran the kit's deck, back-end rules only, on the whole of run 23's
streamed GDS with the SRAMs' GDS (1,113 s at 4 threads): 0 markers in 78
rules. The check of ``make check-sram-drc`` on the same GDS found 0
markers inside its windows and 809 at their edges (12 s); with the fault's
met4 rectangle 0.2 um from a pin strip it found ``m4.2``, 1 marker, and
failed.

4. Run 24
=========

Run 24 is ``FLOW_THREADS=11 JOBS=11 make signoff`` on a clean clone of
79a40b4 in a folder of its own, with the locked limits beside it as CI has
them and an empty build folder. It started at 07:14. Synthesis, the
floorplan, placement and the clock tree gave the same netlist and logs as
run 23 (the synthesized netlist's SHA-256 and every log from the floorplan
to the clock-tree repair compared, paths and times left out). The global
route read 168 fewer blockages (204,032 against 204,200) and 144 fewer met4
resources (142,053 against 142,197; the pin strips' continuation now
obstructs tracks that the filling did not), and routed differently: no overflow, 2 more extra iterations, setup +0.208 ns
at ss on its estimate (run 23: -0.005 ns), hold +0.023 ns, 5 antenna nets
left (6).

The detailed router ended its ten iterations with no violation, for the
first time in this design:

.. code-block:: text

   run 23  39927 17166 16461 2876 533 169 141 96 87 87 77 -> 35 after the ECO rounds
   run 24  39264 17598 16148 2934 564 133  65 11 11  0

Because no violation was left, the stage's antenna round ran for the first
time, and stopped the run:

.. code-block:: text

   antennas: 0 routing violations left
   [INFO ANT-0002] Found 80 net violations.
   [INFO ANT-0001] Found 96 pin violations.
   [INFO GRT-0015] Inserted 652 diodes.
   [INFO DPL-0034] Detailed placement failed on the following 72 instances:
   [ERROR DPL-0036] Detailed placement failed.
   Error: detail_route.tcl, 25 DPL-0036

The stage's fallback took out the diodes outside the rows and legalized
again, which failed on 69 cells, most of them flops and gates of the MAC
lanes and the receive buffers, so the cause is room in the rows, not the
diodes' sites. ``make signoff`` ended ``6 passed, 7 failed`` (gds and every
step that needs the layout). Commit af2860a leaves the detailed route's
antennas to the ECO stage's antenna rounds (one diode or buffer beside each
pin with every other cell locked), which had mended 89 nets in run 23, and
only reports them in the stage. The clone was moved forward to af2860a and
``make signoff`` started again at 09:35: every stage up to the global route
was found up to date by its content stamp, and the detailed route ran again
(2,686 s, beside a CI run at 3 threads) with the same iteration counts and
the same 80 antenna nets.

In the ECO stage the first pass's detailed route ended with 68 markers, all
on one net: the setup repair had cloned two loads onto
``gen_memory[1].coef_port/net2161`` at x = 509 to 516 um, some 800 um west
of the net's old guides; the net kept those guides (3,218 um against 6,959 um
for the new global route), and the router left them to reach the new pins
and ran through ``gen_memory[1].coef_sram`` and ``gen_memory[2].coef_sram``
(62 shorts on met1 to met3 and 6 spacing markers). The first antenna round
left 58 on the same net. The stage was stopped at 10:53. Commit 0a9920d
keeps a net's old guides only when every pin of the net touches one of
them; on the stage's first database the new test gives false for net2161
and true for ``net4095``, and true for net2161 on the detailed route's
database. The clone was moved forward to 0a9920d and ``make signoff``
started again at 11:01, with every stage up to the detailed route up to
date.

In the third start the ECO stage's first pass and its two antenna rounds
each ended with 0 router markers (111 and 9 pins mended), and 22 nets took
their new guides because an old guide missed a new diode's or buffer's pin.
The extraction before the first repair round then read 222 pins over a
limit, setup -2.252 ns at ss and hold -0.134 ns at ff, and that round's
global route of the touched nets stopped the stage:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco_round.tcl, 197 GRT-0232

``make signoff`` ended ``6 passed, 7 failed`` (gds and every step that
needs the layout). Run 24 gave no sign-off verdict. Not done: the cause of
the timing loss (likely the 22 new, longer routes of the antenna rounds)
and of the congestion stop were not read.
