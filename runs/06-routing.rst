.. ===========================================================================
.. 06-routing.rst  Global-route adjustments and the first routed layout
.. ===========================================================================

=================================================
Runs 12a and 13: Router Adjustments and Layout
=================================================

1. Run 12a: where run 12 overflowed
===================================

Run 12's global route (05-wide-channels.rst) stopped with GRT-0116 at 1,218
overflow. Its congestion report was read tile by tile against the macro
outlines of that floorplan:

- 1,037 of the 1,191 overflowing tiles have no capacity at all: they lie
  over the macros, and each is crossed by one net. They belong to 43 nets,
  11 of which cross 57 to 65 such tiles, about one macro's width. The longest
  are coef_path and history_path nets from a driver in the channel of lines
  0 and 1 (for example ``history_path/place11234`` at x = 540 um) to mux4
  loads in the channel of lines 2 and 3 (x = 1,375 to 1,416 um), and
  ``coef_access_data`` bits from the scheduler in the channel of lines 2 and
  3 to coef_port buffers at the band's north edge (x = 975 um).
- The other 152 tiles have capacity and overflow by 1 or 2, all vertical and
  all inside the channel of lines 2 and 3, just below its north mouth
  (y = 883 to 1,000 um) and just above its south mouth (y = 435 to 483 um).

So the channel of lines 2 and 3, which also carries the ring pins in run
12, ran out of vertical tracks at both mouths, and the router then sent the
rest straight over the macros. Met4 was only 34% used over the whole block,
met2 70%, with 35% of met2's tracks kept back from the router.

Probes of 30 congestion iterations with congestion allowed were run on run
12's clock-tree database at 7 threads, changing only the share of each
layer that the router keeps back (met1 0.45 and met3 0.10 throughout):

==========  ==========  ===========  ==============  ==========
Probe       met2        met4         Wirelength, m   Overflow
==========  ==========  ===========  ==============  ==========
run 12      0.35        0.10         3.64            1,218
a           0.20        0.10         3.39            0
b           0.25        0.00         3.37            0
c           0.30        0.00         3.45            29
d           0.25        0.05         3.46            35
e           0.20        0.05         3.39            0
f           0.20        0.00         3.35            0
==========  ==========  ===========  ==============  ==========

(Run 12's own row is its full global-route stage of 100 iterations.) Every
probe with met2 at 0.20 ended without overflow, in 25 to 38 s. Met4 at 0.00
gives the router about 18% more met4 capacity than at 0.05 or 0.10 (142,511
against 120,289 and 120,091 tracks by tile), which at 0.25 on met2 decided
between zero and 35. The flow takes probe e, 0.20 on met2 and 0.05 on met4,
which leaves the detailed router a margin on every layer.

Region adjustments over the channels alone were tried first. They lower a
region's capacity on top of the layer's own adjustment, so they cannot give
the mouths more tracks than the rest. A first probe whose regions overlapped
the macros' tiles by 0.1 um printed GRT-0114 (underflow in reduce) and then
counted more met4 capacity than exists (176,679 of 141,647); it was stopped
and not used.

2. First clean run of that floorplan
====================================

The floorplan of run 12 and the adjustments of probe e (commit 2c247c8) were
then built by ``make signoff`` on a clean clone at 8 threads. Through the
clock tree it repeated run 12: global placement 1,593 s, resizing 579 s,
setup +0.096 ns and hold +0.051 ns after clock-tree repair, 653,708 um2 of
cells. Its global route stopped with GRT-0116 after 100 iterations at 9
overflow (met3 7, met4 2), again at the north mouth of the channel of lines
2 and 3. The stage differs from the probes in two ways that cost capacity:
the SDC is loaded, so the 890 clock nets are routed on met3 and met4 only
and with the tree's non-default rules, and timing-critical nets are
weighted.

Two further global routes of the same clock-tree database at 7 threads
reached zero overflow after 16 and 17 iterations: met2 at 0.15 (met3 0.10,
met4 0.05), and met3 at 0.05 with met4 at 0.00 (met2 0.20). The flow takes
the second, which opens the least used layer rather than the most used one.

Both then stopped in repair_design with DPL-0036: it had put three
``wire`` buffers at the core's north edge (y = 1,362.72 um, x = 818.8,
1,133.4 and 1,887.8 um), on routes that the router had taken through the
die margin above the coefficient row, where there are no rows and the
nearest row lies about 485 um away. Moving such buffers to the nearest row
and repairing again (commit a54a9cb) did not serve: after the second
failure the estimator reported EST-0165 and then EST-0104 (inconsistent
parasitics state), also after the block was routed again.

The first route's guides showed 147 signal nets with a segment in the die
margins above and below the macro rows, beside the outer macros or in the
gap between lines 1 and 2, mostly of history_path (36) and coef_path (32).
With those nets kept from the repairs by dont_touch (commit e947908), the
repairs passed on the same database: 864 slew misses mended with 357
buffers and 696 resized cells, setup +0.052 ns after 4 buffers, hold
+0.051 ns after 25 hold buffers. The antenna repair then stopped with
DPL-0036 on 11 diodes. check_antennas on the first route found 351
violating nets, most of them long nets into buffers, flops and multiplexers,
and 31 of them ties into the macros' port-1 pins (addr1, csb1, clk1) on the
far and outer edges, whose diodes go beside the pin where there is no row.
The flow now removes diodes that land outside the rows and lets
check_antennas list those nets.

3. Run 14: second clean run
===========================

Run 14 is ``make signoff`` on a second clean clone at 8 threads. The clone
was made at commit a54a9cb and built from an empty build folder; the later
fixes of the routing stages (commits e947908, b5936bf and 5c95e9c) were
pulled into it before the stages that they change ran, and each restart of
``make signoff`` reran only the stages whose inputs had changed. Its stages
through placement had the same inputs as run 13 and gave the same figures.
The clock-tree stages ran again at b5936bf, whose only change to their
inputs is the antenna-round setting, with the same results as run 13.

Global route, 933 s:

.. code-block:: text

   global_route: 147 nets routed through the die margins or the gap are kept from the repairs
   [INFO RSZ-0034] Found 864 slew violations.
   [INFO RSZ-0038] Inserted 357 buffers in 437 nets.
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   [INFO GRT-0012] Found 641 antenna violations.
   [INFO GRT-0302] Inserted 116 jumpers for 112 nets.
   [INFO GRT-0012] Found 546 antenna violations.
   rows: removed 11 diodes that had no row beside their pins
   [INFO ANT-0002] Found 186 net violations.
   Total           691941        358280           51.78%             0 /  0 /  0

The first route and the route after the diodes were removed both ended
without overflow (3.36 m and 3.54 m of wire). After fill the stage reported
setup +0.019 ns at ss and hold -0.002 ns at ff on global-route parasitics.
The 186 nets that still break the antenna rules go to detailed routing,
whose single round of repair meets the same limit for diodes beside pins
without rows.

Detailed route. At the router's default of 64 iterations the stage did not
fit the session: at 8 threads the first three iterations took about 8
minutes each and left 37,232, 17,136 and 15,533 violations, most of them on
met1:

.. code-block:: text

   Viol/Layer        mcon   met1   met2   via2   met3   met4
   Cut Spacing          8      0      0      1      0      0
   Metal Spacing        0   3067    719      0    661     50
   NS Metal             0      0      0      0      0    592
   Short                0   8369   1311      0    677     78

That route was stopped, and the stage was given a last iteration
(DRT_END_ITERATION in route.mk, eight) and no antenna round while the router
leaves violations (commits bda3768 and 69d94f9), so that the first full
pass reaches GDS and a verdict. It was restarted at 12 threads from the same
global-route database.

The capped route took 3,094 s at 12 threads beside a 4-thread CI run. Its
violations fell from 37,232 after the first iteration to 17,136, 3,210,
1,032, 769 and 742, and 640 were left after the eighth:

.. code-block:: text

   Viol/Layer        met1   met2   met4
   Metal Spacing       24      8      9
   NS Metal             0      0    573
   Short               15     11      0

The 573 NS Metal markers lie on met4 at the SRAMs' data edges (x = 400 to
414, 552, 1,359 and 1,497 um, within the macro rows), on nets of the
coefficient and history ports of all four lines; the others are scattered
in the band. With routing violations left the antenna round was skipped,
and check_antennas found 229 violating nets. The final stage, on the
platform's nominal extraction rules, reported setup -0.049 ns at ss and hold
-0.012 ns at ff. The first GDS step stopped because KLayout takes the
stream format from the file name (``parowan_ec.gds.new``); with the name
fixed (commit e3bc2a6) the layout was streamed with all cells matched.
The picture runs/pictures/run14_routed.png is drawn from the final DEF.

Hand-off views (262 s), the scan shift check on the final netlist (8,809
flops in 8 passing chains) and the clock report passed. The clock report
ran in both modes at ss, tt and ff on extracted parasitics, all 28 items
passing: port-register skew 0.206 ns from the mean at ss (bar 0.500 ns),
clock-pin slew 0.218 ns at ss and 0.136 ns at tt (typical bar 0.150 ns).

The sign-off command was stopped after the groups below, once equiv and rtl
had shown a layout fault; it gave no verdict and wrote no report.json:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed     229 nets break an antenna rule
   FAIL  crossings    8 of 9 items passed     78 crossings with no [[crossing]] entry:
                                              gen_memory[2].coef_port (clk) to gen_memory[2].coef_sram.macro (ring_clk)
   FAIL  electrical   11 of 19 items passed   slew/func/ss: 1007 pins over, worst 5.165 ns at history_path/_598_/A1
   FAIL  slack        41 of 45 items passed   setup/func/ss: -0.562 ns, ring_bridge/core_cmd_data[23] to
                                              gen_memory[0].coef_port/write_data[23], 5 endpoints;
                                              hold/func/ff: -0.002 ns, 1 endpoint
   FAIL  gatesim      11 of 22 items passed   every final-netlist test: wrong residuals on line 2
   FAIL  equiv        5 of 6 items passed     gen_memory[2].coef_sram.macro/clk0 differs from the synthesised netlist
   ERROR power, ir                            the workload test fails on the final netlist
   FAIL  routing      4 of 11 items passed    573 NS Metal on met4, 22 + 7 + 9 spacing, 15 + 11 shorts
   FAIL  rtl          5 of 6 items passed     gen_memory[2].coef_sram.macro/clk0 differs from the RTL

design, size, bench, grid, structure, macros, placement, coverage,
parasitics, corners, clocks, exceptions, constrained, sdc and mutants
passed; drc, lvs, levels, goals, faults and record had not run.

The clock fault: the clock-tree stage joins each SRAM clock pin to the
nearest leaf of its clock's tree, and it chose the leaves by the pattern
``*_clk``, which the ring_clk leaves (``clknet_leaf_N_ring_clk``) also
match. With the ring pins over the channel of lines 2 and 3, a ring_clk leaf
was the nearest one to the coefficient SRAM of line 2
(``cts: gen_memory[2].coef_sram/macro/clk0 on clknet_leaf_18_ring_clk``),
so every gate-level test read wrong residuals on line 2. No project check
before sign-off looks at the SRAM clock pins' trees. The stage now takes a
leaf only if its tree's root net is the pin's own clock (commit acc37d5),
and run 14 was started again from the clock tree.

The slew misses come from the nets that the global route kept from the
repairs: history_path/_598_/A1 and the diode beside it are on one of the
147 margin nets. The setup miss runs from the ring bridge to the
coefficient port of line 0, across the block.

4. Run 15: run 14 from the clock tree
=====================================

Run 15 is run 14's clone again, with commit acc37d5 pulled in and
``make signoff`` restarted at 14 threads, so that the stages from the
clock tree on ran again. Every SRAM clock pin now sits on a clk leaf
(``cts: gen_memory\[2\].coef_sram/macro/clk0 on clknet_leaf_222_clk_regs,
43 um``); clock-tree repair gave the same figures as run 13. Global route
(804 s): zero overflow on both routes (3.38 m and 3.53 m of wire), one
diode removed, 199 nets left for check_antennas. Detailed route (2,283 s,
eight iterations): 623 violations left, 569 of them NS Metal on met4 at the
SRAMs' data-edge pins, 38 spacing and 26 shorts on met1, met2 and met4;
check_antennas found 254 nets. The final stage reported setup +0.123 ns at
ss and hold -0.048 ns at ff on nominal extraction. The GDS was streamed,
and the hand-off views (229 s), the scan shift check (144 s), the clock
report (192 s) and the other own checks passed.

The sign-off command's groups on run 15:

.. code-block:: text

   PASS  design, size, bench, structure, grid, macros, parasitics, placement,
         crossings, corners, coverage, equiv, constrained, clocks, exceptions,
         sdc, gatesim (22 of 22), mutants, power, rtl, ir
   FAIL  antenna      254 nets break an antenna rule (worst ratio 1,208 on clear_active)
   FAIL  electrical   slew/func/ss: 1,073 pins over 0.5 ns, worst 2.562 ns at coef_path/_112_/A0;
                      capacitance/func/ss: 2 drivers over
   FAIL  slack        hold/func/ff: -0.037 ns, 12 endpoints; hold/func/tt: -0.026 ns, 9 endpoints
                      (gen_memory[0].coef_port/read_data[10] to a receive-buffer scan input)
   FAIL  routing      569 NS Metal on met4, 14 + 7 + 7 spacing, 22 + 2 shorts, 11 shorts by trace
   FAIL  lvs          9 of 10 items passed: 3 shorts (VGND with net13739 and a clock leaf
                      in gen_lane[3].mac_lane, two in the scheduler)

   FAIL  drc          3 of 7 items passed: 1,138 m4.1 (met4 width), 10 m1.2, 7 m2.2, 7 m4.2
   ERROR record       runs/signoff.csv has no row for parowan_ec
   SIGNOFF FAIL parowan_ec (not signed off): 22 passed; failed: routing, antenna, drc,
         lvs, slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The run took 1,246 s at 14 jobs, 1,234 s of it in drc. Its figures:
setup slack +0.030 ns, hold slack -0.037 ns, 666,860 um2 of cells,
2,488,910 um of wire, 132.28 mW. Setup passes at every corner in both
modes. The gate-level bench, equiv, rtl and crossings, which failed on run
14, pass. The lock group is not applicable here because the clone has no
lock beside it; it is compared in the project's own checkout. The first m4.1
markers listed lie on the edges of the macro of line 3 (x = 1,497.4 and
1,894.7 um), where its pins are; they were not counted by place. The
spacing markers are at the router's leftover violations.
``make signoff`` ended with ``10 passed, 1 failed`` (the sign-off step).
