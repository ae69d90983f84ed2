.. ===========================================================================
.. 10-run20.rst  Pin tracks, strip straps, antenna round, ECO stage, run 20
.. ===========================================================================

==============================================================
Run 20 and Its Probes: Data Pins, Antenna Round and ECO Stage
==============================================================

Run 19 left routing, antenna, DRC, LVS, slack and electrical open, and the
views check failed on the power grid's short straps in the strips. The
probes below ran on copies of run 19's databases beside other work, at 4 or
5 threads, and run 20 is ``make signoff`` on a clean clone with every fix
that they supported.

1. Data pins on met3 tracks
===========================

Run 19's sign-off DRC found 16 m4.2 markers, two at each macro, all between
neighbouring data pins 0.3 um apart (``din0[10]`` and ``dout0[4]``, for
example). The router's detailed-route report showed the cause on
``gen_memory[2].coef_macro_output[4]``:

.. code-block:: text

   NEW met4 ( 1358840 1048900 ) ( 1359530 1048900 )
   NEW met4 ( 1358840 1048900 ) ( 1358840 1049050 0 )
   NEW met3 ( 1359530 1048900 ) M3M4_PR

The pin's centre is at y = 1,049.05 um, and the router leaves it by a met4
jog at y = 1,048.90 um, on the met3 track of the via that follows. The
0.3 um jog then overhangs the 0.38 um pin by 0.11 um toward
``din0[10]``, leaving 0.19 um. Every data pin of the macro lies on a
0.68 um pitch, the met3 pitch, and all pin centres of the north row stood
0.15 um above a met3 track, those of the south row 0.15 um below one. The
floorplan now moves each row away from its die edge by the least distance
that puts its pin centres on the tracks (0.15 um for both rows). The band
edges then lie 0.91 um (south) and 0.41 um (north) into their routing
tiles, and the global route of run 20 ended without overflow.

2. Blockages inside the macro edges
===================================

After the move, most of the router's markers are met4 spacing between a
wire and the macro's own shapes, which stop 0.62 um inside the outline and
merge into one shape much wider than 3 um (wide-metal spacing 0.4 um). The
router reaches a data pin at a point 0.115 um inside the edge and from
there runs some wires along the edge inside the outline, 0.355 um from
those shapes, to a via on the next met3 track. A probe filled that ring
with met4 routing blockages on every macro edge, 0.4 um clear of each pin
(784 blockages). Both probes detailed-routed run 19's global-route database
with the rows moved, for eight iterations at 5 threads:

========================  ==========  ==================  ==================
Violations                Run 19      Rows moved          Rows moved,
                                                          blockages
========================  ==========  ==================  ==================
after iteration 3         3,104       2,983               2,888
after iteration 5         224         181                 219
after iteration 8         123         107                 141
met4 at the data edges    120         76 spacing          106 spacing,
                                                          18 shorts
========================  ==========  ==================  ==================

With the blockages the router still leaves the pins along the edge, now
through the blockage itself (met4 shorts), so they are not in the flow.
The route of the moved rows without them is about 15 markers better than
run 19's at every late iteration.

3. Strap pairs in the strips
============================

The views check of run 19 found 54 met5 straps of each supply against 52
full-width strap pins in the abstract. The extra straps came from the
grid's channel repair, which laid short straps in the strips, where the
met4 stripes ended at the macros. The grid now lays one full-width pair
along the middle of each strip and keeps its ordinary straps between the
macro rows' outer edges. On run 20's floorplan it has 54 full-width straps
of each supply and no short ones.

4. Antenna round on the routed database
=======================================

The detailed route's antenna round was skipped while routing violations
were left, so run 19 ended with 94 nets over the antenna rule. Earlier
probes had seen ``repair_antennas`` crash on a routed database
(``RepairAntennas::setDiodeLoc``), at a diode beside a macro pin without
rows. On run 19's routed database, where the strips now hold rows, the
repair found 163 violations, placed 561 diodes and removed 2 that had no
site, without a crash. A round on a route with violations was then tried
inside the ECO stage (section 5, version 3). It repaired none of the open
nets, so the round is still skipped while violations are left.

5. ECO stage
============

The new stage 5_3_eco extracts the routed database in a child session
(extraction drops the router's patch shapes), repairs slew, capacitance and
hold on those parasitics, legalizes, removes the wires of the nets of new,
resized or moved cells and routes them again. Four versions ran on run 19's
routed database, each with a ``repair_timing -setup`` that found nothing
left to repair after repair_design:

==========================  ========  ========  ========  ========
Version                     1         2         3         4
==========================  ========  ========  ========  ========
Cells changed               70        11        11        11
Nets routed again           78        24        24        30
Overflow iterations         30        0         30        30
Layer adjustments           yes       no        no        no
Router markers at the end   118       453 (5)   236       118
Pins over a limit           176       -         94        12
Setup (ss)                  +0.324    -         +0.327    +0.325
Hold (ff)                   +0.088    -         +0.086    +0.080
==========================  ========  ========  ========  ========

Before the repair, the stage's extraction of run 19's routed database gave
227 pins over their slew or capacitance limit, setup -0.565 ns and hold
+0.038 ns. In version 1 the legalizer moved neighbours that were PLACED
rather than FIRM (diodes among them), and the global router's overflow
iterations, with the layer adjustments in force, took
``update_coef_data[10]`` from 187 um to a 2,092 um detour (5.97 ns at ss).
From version 2 on every unchanged cell is LOCKED around the legalizer and
the adjustments are left out, since the wires are in place. Version 2 also
left out the overflow iterations, and the direct routes left the detailed
router about 300 shorts that it did not resolve, so it was stopped after
five iterations. Version 3 ran the antenna round of section 4 after the
router had left 118 markers: ``repair_antennas`` warned that it could not
repair nets that already carry diodes (GRT-0243), every one of the 94 open
nets had diodes from the global route's rounds, 94 were still open after
it, and the router ended at 236 markers, all met4 spacing at the data
edges. The round is therefore skipped again on a route with violations.
Version 4, the one in the flow, also routes again every net with a pin in
the violator report: most of those are detours left by the global route's
antenna rounds (``net5140`` ran 3,751 um between pins within 20 um of each
other and now runs 1,924 um). Its 12 pins over a limit are on one net, at
1.26 ns against 1.25 ns.

A second round of the stage, run on run 20's ECO database as a probe,
changed 9 cells and routed 32 nets again: its extraction gave 73 pins over
a limit but setup -2.175 ns, so the flow keeps one round.

A further probe ran the stage on run 20's detailed-route database with each
corner extracted by the kit's rules (maximum RC at ss, minimum at ff), as
the sign-off command extracts. It counted 482 pins over a limit and setup
-1.755 ns before its repair, changed 38 cells, routed 110 nets again (34
over a limit) and ended at 318 pins and -1.429 ns. Extracted the same way,
run 20's own ECO database gives 290 pins and -0.684 ns, close to the
sign-off command's 285 and -0.707 ns. The larger reroute did worse, so the
stage keeps the platform's nominal rules (commit 8ba9d8a reverts 7d8386a).

The stage first ran in run 20 with ``repair_timing -setup`` after
repair_design, and crashed there twice (signal 11): in a buffer removal
(``Resizer::makeBufferedNetGroute``, ``GlobalRouter::getPinGridPositions``)
and, with buffer removal, buffering and cloning left out, in the first
resize (``dbInst::swapMaster``, ``GlobalRouter::addDirtyNet``). The
resizer's setup moves call into the global router's state, which a session
that reads a routed database lacks. repair_design and the hold repair did
not crash there or in any probe, so the stage leaves setup to the resizes
of repair_design and to the new routes of the nets over a limit.

6. Run 20
=========

Run 20 is ``FLOW_THREADS=11 JOBS=11 make signoff`` on a clean clone, in a
folder of its own with the locked limits beside it. It started on commit
ece8d19 (rows on the met3 tracks, strip straps, edge blockages, the first
ECO stage). The clone was moved forward as the probes above ended, and make
reran only the stages whose inputs had changed:

=========  ==========================================  ===================
Commit     Change                                      Stages rerun
=========  ==========================================  ===================
c532be7    blockages dropped, ECO stage version 2      global route on
c13843a    antenna round on a route with violations    detailed route, stopped
fe7e376    antenna round skipped again, ECO version 3  detailed route on
f4c893e    ECO stage version 4                         ECO stage (crashed)
9cfcb95    setup repair without buffer moves           ECO stage (crashed)
fcaa422    no setup repair_timing in the ECO stage     ECO stage on
=========  ==========================================  ===================

The first global route, with the blockages, was stopped after eleven
minutes (and a restart on the same commit after a few seconds), and the
first detailed route after its second iteration. Every stage of the result
ran on code that equals fcaa422 in the files that the stage reads. The stage times,
at 11 threads beside the probes:

=====================  ========  ===========================================
Step                   Time      Result
=====================  ========  ===========================================
synthesis              156 s     40,830 cells
floorplan to scan      35 s      rows moved 0.15 um onto the met3 tracks
global placement       1,151 s
stitch, resize, DP     403 s
clock tree, repair     103 s     setup +0.433 ns, hold +0.110 ns, 596,867 um2
global route           1,712 s   no overflow, 6 antenna nets open,
                                 setup -0.005 ns, hold +0.017 ns
detailed route         2,226 s   77 violations after ten iterations, all
                                 met4 spacing at the SRAM edges
ECO stage              951 s     before: 305 pins over a limit, setup
                                 -0.812 ns, hold -0.017 ns; 11 resized,
                                 4 hold buffers, 84 nets routed again;
                                 after: 102, -0.315 ns, +0.051 ns; router
                                 35 markers
final                  51 s      setup -0.315 ns (ss), hold +0.051 ns (ff)
views                  207 s     pass, abstract check 11 of 11
own checks                       all pass (X check on RTL and netlist,
                                 model, coefficient path, cells, floorplan
                                 24 of 24, withdrawn SRAM, scan shift,
                                 clock report)
sign-off command       1,231 s   SIGNOFF FAIL, 24 passed
=====================  ========  ===========================================

``make signoff`` ended ``11 passed, 1 failed`` (signoff). The sign-off
command's verdict, in both modes at every corner:

.. code-block:: text

   OPEN  routing      35 met4 spacing (router), 0 shorts, 0 opens
   OPEN  antenna      84 nets break an antenna rule (worst ratio 11,537 on met4)
   OPEN  slack        setup/func/ss -0.70681 ns, ring_bridge/core_cmd_data[28] to
                      gen_memory[0].coef_port/write_data[28]; 6 of 21,955 endpoints
   OPEN  electrical   slew/func/ss: 285 pins over (worst 4.337 ns); capacitance/func/ss: 5
   FAIL  drc          nothing fails under the pending row parowan_ec:drc:*
   FAIL  lvs          nothing fails under the pending row parowan_ec:lvs:shorts
   FAIL  record       setup_slack_ns -0.70681, recorded as -1.0022; excepted_endpoints
                      2424, recorded as 2460
   SIGNOFF FAIL parowan_ec (not signed off): 24 passed; failed: drc, lvs, record;
         open: routing, antenna, slack, electrical; not applicable: frozen, rebuilt, levels

The DRC deck (236 KLayout rules) found no marker and LVS compared 114,898
instances, 51,051 nets and 116 ports with no short or open, so both rows
are removed from signoff/pending (commit 6b6dff3). ``signoff run --record``
on the same build with that pending list then wrote runs/signoff.csv, which
is committed as written, and printed ``SIGNOFF OPEN parowan_ec (not signed
off): 26 passed; open: routing, antenna, slack, electrical; not applicable:
frozen, rebuilt, levels, record``. The faults check passed 8 of 8. The figures against run 19:

===========================  ==============  ==============
Figure                       Run 19          Run 20
===========================  ==============  ==============
Setup slack (ss)             -1.002 ns       -0.707 ns
Setup endpoints missing      2               6
Hold slack                   +0.041 ns       +0.043 ns
Cell area                    612,290 um2     617,562 um2
Wire                         2.460 m         2.493 m
Power                        130.6 mW        130.6 mW
Router violations            122 (10 iter.)  35 (after ECO)
Antenna nets                 94              84
Slew pins over (ss)          385             285
Capacitance pins over (ss)   4               5
DRC markers                  17              0
LVS shorts                   1               0
Views check                  fail (straps)   pass
===========================  ==============  ==============

7. What is left
===============

Run 20's worst setup path shows the pattern of the slew and capacitance
misses:

.. code-block:: text

   Startpoint: ring_bridge/core_cmd_data[28]$_SDFFCE_PN0P_ (ring_clk)
   Endpoint:   gen_memory[0].coef_port/write_data[28]$_DFF_P_ (clk)
     1  589.0469    2.4795    1.5772    2.6895 ^ scheduler/_0969_/X (sky130_fd_sc_hd__mux2_4)
     2  264.2920    0.7119    2.9259    5.6154 ^ gen_memory[0].coef_port/place2385/X (sky130_fd_sc_hd__clkbuf_8)
                                       -0.7068   slack (VIOLATED)

The scheduler's multiplexer drives one buffer in line 0's coefficient port
over a wire of 589 fF, the worst capacitance miss. On the routed database
the ECO stage's repair_design resized 11 drivers and inserted no buffer.

The router's spacing markers at the SRAM edges have had three attempts
(sections 2 of record 09 and 1 and 2 here), and 19 of the 35 are still at
data pins where the router leaves the pin along the edge, 16 at the ties
of the port-1 inputs. The antenna nets, the slew misses and the setup miss
follow from the global route's antenna rounds, whose reroutes take some
nets the long way round after the last repair, and from the antenna
repair on routed wires, which cannot add to nets that carry diodes. Not
tried: diodes at the drivers of long nets, antenna repair that ends the
global route with its own repair pass, and an ECO stage that rebuilds the
global router's state, so that repair_timing can run on the routed
database. Run 20's picture, drawn from its detailed-placement database, is
runs/pictures/run20_units.png.
