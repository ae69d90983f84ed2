.. ===========================================================================
.. 07-clean-run-and-eco.rst  Full run from a clean checkout, ECO and patches
.. ===========================================================================

=========================================================
Runs 16 to 18: Clean-Checkout Run, ECO Stage and Patches
=========================================================

1. Run 16: ``make signoff`` from a clean checkout
=================================================

Run 16 is a fresh clone of commit be8ba5b in a folder of its own, with an
empty build, and ``FLOW_THREADS=11 JOBS=11 make signoff``. Nothing was
changed or pulled in while it ran. It took 9,160 s from the start to the
verdict:

=====================  ========  ===========================================
Step                   Time      Result
=====================  ========  ===========================================
synthesis              123 s     38,202 logic cells
floorplan to scan      28 s
global placement       1,687 s
stitch, resize, DP     646 s
clock tree, repair     66 s
global route           815 s     no overflow
detailed route         3,356 s   623 violations after eight iterations
final                  62 s      setup +0.123 ns (ss), hold -0.048 ns (ff)
GDS                              streamed
views                  255 s     3 SPEF and 3 Liberty views, LEF, netlist, SDC
own checks                       all pass (model, X check, coefficient path,
                                 cells, floorplan, withdrawn SRAM, scan shift,
                                 clock report)
sign-off command       1,364 s   SIGNOFF OPEN, 22 passed
=====================  ========  ===========================================

The stage times come from the stages' .time files; the final-stage slack is
that stage's report on the platform's nominal extraction. ``make signoff``
ended with ``10 passed, 0 failed``: the sign-off step is counted as open,
since every item that failed stands in signoff/pending. The command's
verdict, with both modes (func and shift) and the three corners:

.. code-block:: text

   OPEN  antenna      254 nets break an antenna rule (clear_active on met2, ratio 1,207.86, at most 400)
   OPEN  electrical   slew/func/ss: 1,073 pins over (worst 2.562 ns); capacitance/func/ss: 2 pins over;
                      slew/func/tt: 256; slew/func/ff: 63; the same in shift mode
   OPEN  slack        hold/func/ff -0.037117 ns, 12 of 21,947 endpoints; hold/func/tt -0.026102 ns, 9;
                      the same in shift mode (gen_memory[0].coef_port/read_data[10] to a
                      receive-buffer scan input)
   OPEN  routing      569 NS Metal on met4, 14 + 7 + 7 spacing on met1, met2, met4,
                      22 + 2 shorts on met1 and met2, 11 shorts by trace
   OPEN  lvs          3 shorts (VGND with net13739 and clknet_leaf_213_clk_regs, two in the scheduler)
   OPEN  drc          1,138 m4.1, 10 m1.2, 7 m2.2, 7 m4.2
   OPEN  record       runs/signoff.csv has no row for parowan_ec
   SIGNOFF OPEN parowan_ec (not signed off): 22 passed; open: routing, antenna, drc, lvs,
         slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal run 15's: setup slack +0.0295 ns, hold slack -0.0371 ns,
666,856 um2 of cells, 2,488,911 um of wire, 132.28 mW, IR drop 0.011%. The
detailed router's report is the same file as run 15's, byte for byte. The
lock group is not applicable because the clone has no lock beside it; the
lock is compared in the project's own checkout. The picture is run 16's
final DEF:

.. image:: pictures/run16_routed.png

2. The ECO stage
================

Run 16's misses come in three kinds, each read on run 15's routed database
(which gave the same report):

- Slew and capacitance: the flow's own extraction (max RC at ss, min RC at
  ff) found 1,064 violators; sign-off found 1,075. Of the 158 nets with a
  violator, 72 are on the list of nets kept from the repairs at global route,
  and 86 are not. A probe of the global-route stage counted the violators
  after each step on the router's estimate: 147 after repair_design (the
  kept nets), 332 after the setup and hold repair and the incremental route
  that follows it, 338 after the second incremental route, and 609 at the
  stage's end, after the antenna repair's full second route. The nets that
  the repair buffers are routed again afterwards, longer than the estimate
  that the repair used.
- NS Metal and m4.1: the SRAMs stand rotated (R90 and R270), so their met4
  pins (0.38 x 1.06 um) lie across met4's vertical routing direction. The
  router reaches a pin from met3 by a via on the track at the macro's edge
  and a met4 jog up or down to the pin's centre, whose 0.3 um width overlaps
  the pin by 0.15 um: for ``gen_memory[3].history_macro_output[23]`` the
  jog runs at x = 1,497.30 um from y = 205.02 to 206.23 um, and the pin
  spans x = 1,497.30 to 1,498.36 and y = 206.04 to 206.42 um. The marker
  is that 0.15 x 0.19 um overlap; sign-off's two m4.1 markers at each such
  pin (1,138 = 2 x 569) lie at the same places.
- Hold: the flow's extraction read -0.033 ns at ff, sign-off -0.037 ns, on
  the shift paths between neighbouring scan flops of the clk_regs tree and a
  gated line-clock tree.

The ECO stage 5_3_eco of commit e3e7868 (eco_repair.tcl, eco_route.tcl,
patches.tcl, settings in eco.mk) ran between the detailed route and the
final stage, in two sessions:

1. Repair: extraction of the routed database in a session of its own
   (extraction drops the router's patches from the wires in memory), fill
   and decap removed, NS Metal patches from the detailed-route report,
   repair_design with a 10% margin and the test inputs free, hold repair
   with a 0.10 ns margin and scan_en free. On run 15's database: 621 slew
   and 2 capacitance violations found, 485 cells resized, 100 buffers
   inserted; 158 hold endpoints, 155 hold buffers.
2. Route: legalization, the nets of new, resized and moved cells routed
   again (1,801 cells, 3,882 nets on run 15's database), a global route for
   their guides, fill, ten detailed-route iterations, NS Metal patches from
   the new report, the database saved, then extraction and the stage
   report.

Findings from the probes that shaped it, all on run 15's database:

- A patch is a met4 rectangle on the net's own wire that carries the jog's
  0.3 um over the pin's full height, so that the joint is an L of two
  shapes of at least the minimum width. The router's checker
  (``drt::check_drc``) found 43 NS Metal markers in a box at the left pin
  edge of the history SRAM of line 3 before the patches and none after. The
  same rectangles as special wires of the nets were not seen by the checker
  (43 markers again).
- The routed database holds 1,962 cells FIRM, which the legalizer does not
  move: after the repair it reported success and left 9 to 15 resized cells
  overlapping their neighbours, with and without the other cells locked.
  The stage sets the unchanged FIRM cells LOCKED and the changed ones
  PLACED for the legalizer, and puts FIRM back after it.
- ``global_route -start_incremental`` and ``-end_incremental`` had not ended
  after a quarter of an hour, twice. A plain global route of the routed
  database routes only the nets without wires (3,846 of them) and took about
  two minutes, with some congestion left, so congestion is allowed and the
  detailed router resolves it.
- ``repair_antennas`` on the routed database stopped with a segmentation
  fault in RepairAntennas::setDiodeLoc in five probes: fill removed or not,
  cells locked or not, patches or none, after a fresh global route, and with
  the FIRM cells set PLACED. The stage therefore does not repair antennas;
  the 254 nets stay open.

3. Run 17: the ECO stage on run 16's database
=============================================

Run 17 pulled commit e3e7868 into run 16's clone and ran ``make signoff``
again at 11 threads, so that only the ECO stage and the stages after it
ran. The ECO stage took 3,447 s (162 s of repair, 3,285 s of legalization
and routing):

- Repair: as in the probes, 621 slew and 2 capacitance violations found,
  485 cells resized, 100 buffers inserted, 155 hold buffers.
- Route: 1,801 cells new, resized or moved, 3,882 nets without wires; the
  global route of those nets ended with an overflow of 543; the detailed
  router went from 19,354 violations after its first pass to 198 after the
  last, and 86 of those were NS Metal at SRAM pins and got patches (112
  left).
- Result on the flow's extraction: 963 slew and capacitance violators (1,064
  before), the worst slew 9.3 ns (2.6 before), hold -0.023 ns at ff. The
  final stage read setup -3.156 ns at ss (TNS -73.1 ns) and hold -0.030 ns
  at ff on nominal extraction, against +0.123 and -0.048 ns in run 16.

The nets that the stage routed again took long detours: the global router
counts the finished wires as blockages and found little room beside them.
``coef_path/net14561``, a two-pin net from a new buffer with 336 um between
its pins, was routed in 2,574 um; ``net14501``, 346 um, in 2,336 um. The
repair also saw no wire on the nets that it built (EST-0027, wire-load
estimate), so it could not foresee those lengths. The run was stopped after
the final stage and the GDS, before the views and the sign-off command; no
verdict was taken on it.

Commit eca3fc1 therefore replaces the ECO stage with 5_3_patch
(patch.tcl), which only adds the patches of patches.tcl to the
detailed-route database: 569 patches on run 16's database, 54 router
markers left, no cell moved and no other wire changed, in 3 s.

4. Run 18: the patch stage and the recorded figures
===================================================

Run 18 pulled commit eca3fc1 into the same clone and ran ``make signoff``
at 14 threads, with the sign-off step given ``--record`` (``JOBS="14
--record"``), so that the command wrote runs/signoff.csv. The patch stage
took 3 s and placed all 569 patches; the final stage, the GDS, the views
and the own checks gave run 16's figures (setup +0.123 ns and hold
-0.048 ns on nominal extraction). The sign-off command took 1,398 s:

.. code-block:: text

   OPEN  routing      14 met1, 7 met2, 59 met4 spacing; 22 met1, 2 met2 shorts; 11 shorts by trace
                      (no NS Metal)
   OPEN  drc          10 m1.2, 7 m2.2, 43 m4.2 (no m4.1)
   OPEN  antenna, electrical, slack, lvs   as in run 16
   FAIL  record       nothing fails under the pending row parowan_ec:record: remove the row
                      (15 figures written to runs/signoff.csv, not compared)
   SIGNOFF FAIL parowan_ec (not signed off): 22 passed; failed: record; open: routing,
         antenna, drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` ended with ``10 passed, 1 failed`` (the sign-off step, for
the record row). The row was then removed and runs/signoff.csv committed,
so the record check compares the next run with run 18's figures. The
command was then run once more on run 18's layout, at 11 jobs from a clone
at commit 7a496ea (1,486 s): ``SIGNOFF OPEN parowan_ec (not signed off): 23
passed; open: routing, antenna, drc, lvs, slack, electrical``, the record
check passing with 17 of 17 items and every other item as above.

The patches took the router checker's markers from 621 to 104 and the DRC
markers from 1,162 to 60: the 569 NS Metal and 1,138 m4.1 markers are gone,
but 52 met4 spacing markers (router's checker) and 36 m4.2 markers (DRC)
are new, where a patched jog comes within 0.3 um of a neighbouring net at
the SRAM's edge, for example ``clknet_leaf_152_clk_regs`` and
``coef_path/net13403`` at x = 414.23 um. A patch that keeps clear of its
neighbours, or none where it cannot, was not tried. The other figures
equal run 16's: setup slack +0.0295 ns, hold slack -0.0371 ns, 666,856 um2
of cells, 2,488,911 um of wire, 132.28 mW.
