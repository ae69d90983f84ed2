.. ===========================================================================
.. 11-run21.rst  ECO stage with setup repair, antenna and marker rounds, run 21
.. ===========================================================================

=================================================================
Run 21 and Its Probes: Setup Repair, Antenna and Marker Rounds
=================================================================

Run 20 left routing (35 router markers), antennas (84 nets), slack (setup
-0.707 ns) and electrical (285 slew pins at ss) open. The probes below ran
on copies of run 20's routed database (5_2_detail_route.odb) at 4 or 8
threads, run 21 is ``make signoff`` on a clean clone with the ECO stage
that they supported, and run 22 is run 21's clone moved forward to the ECO
stage of probe 21g.

1. Setup repair inside the incremental global route
===================================================

Run 20's ECO stage crashed twice in ``repair_timing -setup``, inside the
global router (``GlobalRouter::getPinGridPositions``,
``GlobalRouter::addDirtyNet``): a session that reads a routed database
has no router state for the resizer's moves. Probe 21a opens the global
router's incremental pass (``global_route -start_incremental``) before the
repairs and closes it (``-end_incremental``) after the locked
legalization and the removal of the changed nets' wires. On run 20's
database, at 8 threads:

.. code-block:: text

   eco: before, 305 slew and capacitance violators, setup -0.812 ns at ss, hold -0.017 ns at ff
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver wire5231/X
          5* |  0 |  0 |  0 |  1 |  1 | +0.0% |  0.072 | ...
   eco: after setup repair 0.072 ns at ss
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 31 cells new, resized or moved, 21 nets over a limit, 85 nets to route again

No crash. The incremental pass writes no log lines. The new nets that it
routes carry guides afterwards (``eco_antenna_buffer_1_1_net`` of probe
21b below: 6 guides), and the detailed router ended at 35 markers after
ten iterations, as the full global route of run 20's stage did.

The stage also takes off the wires of the nets over a limit that no repair
touched, and probes 21a to 21e handed them to the pass by disconnecting and
reconnecting one of their pins. Probe 21f, a short test on run 20's database, found that the
pass leaves such nets alone: ``coef_path/net4302`` kept its 446 guides
after ``-end_incremental``, so the detailed router had followed the old
guides again (6,558 um before the stage, 6,650 um after it in probe 21e
below). A full ``global_route -congestion_iterations 30
-allow_congestion`` after the pass routed exactly the nets without wires
(``Routed nets: 2`` in the test) and gave that net 85 new guides. The
stage and its rounds now close every incremental pass so (route_unrouted
in eco_common.tcl), as run 20's stage routed them.

2. Antennas
===========

2.1 Cause
---------

The kit's rule on met1 to met4 is a side-area ratio of 400 without a
diode, and a piecewise-linear limit with one: ``ANTENNADIFFSIDEAREARATIO
PWL ( ( 0 400 ) ( 0.0125 400 ) ( 0.0225 2609 ) ( 22.5 11600 ) )``, about
2,770 for the 0.4347 um2 of one diode_2. The SRAM inputs carry 0.06 um2 of
gate area (run-time copy of the macro's LEF). A met3 or met4 wire of about
0.8 um thickness has some 1.7 um2 of side area per um, so an SRAM input
breaks the rule with more than about 15 um of wire on one layer without a
diode, and about 100 um with one. The global route's repair places diodes
on its own estimate; the detailed route then differs (84 nets in run 20,
36 of them into SRAM pins, worst ``gen_memory[0].coef_sram/net5103``:
338 um of met3 into ``addr0[4]``, ratio 9,077). ``repair_antennas`` on
the routed wires skips every net that already carries a diode
(``GRT-0243 Unable to repair antennas on net with diodes``).

2.2 Rounds on the routed wires
------------------------------

The ECO stage now repairs each pin that check_antennas lists: a diode_2
beside the pin, or, above a ratio of ``ECO_DIODE_RATIO``, a buf_8 in front
of it, whose output diffusion protects the pin and whose 0.74 um2 gate
ends the long wire. The new cells are legalized with every other cell
locked, then connected, and their nets are routed again from the
incremental global route on.

The first version connected the diodes before legalizing them and stopped
(probe 21a, after its detailed route):

.. code-block:: text

   [ERROR DRT-0073] No access point for eco_antenna_diode_1_7/DIODE (sky130_fd_sc_hd__diode_2).
   terminate called after throwing an instance of 'std::runtime_error'

The detailed router of the session looks for pin access as soon as a pin
joins a net, and the cell was not yet on a site. Probe 21b, with the cells
legalized first, ran two rounds on probe 21a's routed database (saved
before its crash) in a fresh session, with 2,400 as the bar:

=============================  ==============  ==============
Figure                         Round 1         Round 2
=============================  ==============  ==============
Pins repaired                  96              3
Diodes, buffers                66, 30          0, 3
Router violations, iter. 0     2,302           371
Router markers after ten       35              70
Nets over an antenna rule      3               0
=============================  ==============  ==============

Two of the three pins left after round 1 were SRAM address pins that had
got a diode at ratios of 1,941 and 2,334 and came back at 3,481 and 4,340
once their nets were routed again; the bar is 1,200 in the flow, so that
such pins get a buffer.

2.3 Sessions of their own
-------------------------

Round 2 of probe 21b ran in the session of round 1's detailed route and
doubled the markers. Probe 21c ran the whole stage in one session (bar
1,200): its first antenna round began at 5,578 router violations where the
fresh session of probe 21b began at 2,302 on a like change, and was
stopped. Each round now runs in a session of its own (eco_round.tcl),
reading the database that the round before wrote. Probe 21e ran the rounds
so on probe 21a's routed database, at 4 threads:

=============================  ========  ========  ========  ========
Figure                         Round 1   Round 2   Round 3   Round 4
=============================  ========  ========  ========  ========
Antenna nets before the round  82        5         1         0
Diodes, buffers                56, 40    4, 1      1, 0      none
Router violations, iter. 0     2,018     224       290       -
Router markers after ten       35        35        35        -
=============================  ========  ========  ========  ========

The stage's result on its own extraction: 235 pins over a slew or
capacitance limit, setup +0.060 ns at ss, hold +0.053 ns at ff, no
antenna net. The worst of the 235 lie on nets that probe 21f showed the
stage had not routed again (``coef_path/net4302``: 6,650 um, 7.00 ns).

3. Marker round
===============

Probe 21d routed again, in a fresh session, the 27 nets named in the 70
markers that probe 21b's second round left, on their old guides (the
mechanism that probe 21f later found): 146 violations after iteration 0,
33 after ten, one antenna net. All 33 markers lie at
places of the first ECO route's 35, bounding box for bounding box. The ECO
stage therefore runs one marker round when the antenna rounds leave more
markers than its first route.

The 33 places are fixed by the macros' abstract and the pin access there:

- 16 at the clk1 pins of port 1 (two for each macro). The pin lies in a
  notch of the macro's met4 obstruction on the edge that faces the die
  margin or the 12 um gap, and the router leaves it on met4 down the
  0.62 um ring between the outline and the obstruction, toward the tie
  cell in the row beside the die edge, 0.065 um from the obstruction's
  corner (``(16.71, 38.95) - (16.775, 39.67)`` on
  ``gen_memory[0].history_sram``).
- 14 at data pins and 3 at the macros' clk0 pins (clock leaves), where the
  router leaves the pin along the data edge inside the same ring, 0.355 um
  from the merged obstruction, which asks 0.4 um as wide metal.

Sign-off DRC found none of them in runs 20 and 21 (0 markers), but it
reads the SRAMs as black boxes (its note: "black boxes, not checked
inside"), so whether the macro's drawn met4 comes as close as its
abstract's obstruction was not checked.

4. Slew misses at ss
====================

The sign-off command's 285 slew pins of run 20 sit on 22 nets. The worst
are long routes between channels, most of them with many diodes of the
global route's antenna rounds:

==========================================  =======  =====  =======  ======
Net (driver)                                Route    Pins   Diodes   Worst
==========================================  =======  =====  =======  ======
coef_path/net4319 (buf_16)                  4,123    31     29       4.34 ns
coef_access_data[28] (mux2_4)               3,083    1      0        3.58 ns
gen_memory[1].coef_port/net2156 (buf_12)    3,095    2      1        2.75 ns
gen_memory[0].coef_port/net2367 (buf_6)     2,847    11     10       2.42 ns
net2640 (buf_6)                             2,614    10     4        2.31 ns
coef_path/net4321 (buf_16)                  4,009    1      0        2.29 ns
==========================================  =======  =====  =======  ======

Route lengths are in um. ``coef_path/net4319`` runs from a repair buffer
at (540, 1,026) in the channel of line 0 to two mux4 inputs at (1,410,
983) in the channel of line 3, 926 um apart. The ECO's first route of
probe 21a made it 2,702 um, ``coef_path/net4321`` 2,913 um, and
``coef_access_data[28]`` 674 um. repair_design on the routed database
resizes (11 instances in probe 21a) and inserts no buffer, and the ECO's
nominal extraction reads fewer misses than the sign-off command's maximum
extraction at ss with its cut resistances (102 against 285 in run 20).

5. Run 21
=========

Run 21 is ``FLOW_THREADS=11 JOBS=11 make signoff`` on a clean clone, in a
folder of its own with the locked limits beside it. It started on commit
9ac024d (the ECO stage with setup repair, antenna rounds and a marker
round). The clone was moved forward twice while its detailed route ran, and
make reran only the stages whose inputs had changed:

=========  ==========================================  ===================
Commit     Change                                      Stages rerun
=========  ==========================================  ===================
7aec348    each round in a session of its own          none (the detailed
                                                       route ran on)
6257689    full global route after the incremental     ECO stage on; the
           pass (probe 21f)                            first ECO start on
                                                       7aec348 was stopped
                                                       after its extraction
=========  ==========================================  ===================

The commits change only the ECO stage's scripts and its stamp line in
flow/flow.mk, so every stage of the result ran on files equal to 6257689's.
The ``make signoff`` that ran on was started anew after the stop and found
every stage before the ECO stage up to date. Its make had read flow.mk
before the last pull, so the ECO stage's stamp in the build lists the old
inputs; the scripts that ran are those of 6257689. The placement is the
same file as run 20's (``3_4_detail_place.odb``, equal checksums), and the
ECO stage began from the same figures (305 pins over a limit, setup -0.812
ns, hold -0.017 ns). The stage times, at 11 threads, the last hour beside a
CI run at 3 threads:

=====================  ========  ===========================================
Step                   Time      Result
=====================  ========  ===========================================
synthesis              95 s      40,830 cells
floorplan to scan      20 s
global placement       619 s
stitch, resize, DP     250 s
clock tree, repair     60 s      setup +0.433 ns, hold +0.110 ns
global route           1,090 s   no overflow, 6 antenna nets open
detailed route         1,505 s   77 violations after ten iterations, all
                                 met4 spacing at the SRAM edges
ECO stage              3,354 s   setup repair to +0.072 ns, 4 hold buffers,
                                 87 nets routed again (the first full
                                 global route took 14 minutes), router 35;
                                 antenna rounds: 98 pins (58 diodes, 40
                                 buffers), 6, 1 and 1 pins, 35 markers
                                 after each, 0 antenna nets; result on the
                                 stage's extraction: 78 pins over a limit,
                                 setup -0.677 ns, hold +0.051 ns
final                  44 s
views                  171 s     pass
own checks                       all pass (X check on RTL and netlist,
                                 model, coefficient path, cells, floorplan,
                                 withdrawn SRAM, scan shift 8 of 8 chains,
                                 clock report)
sign-off command       1,127 s   SIGNOFF FAIL, 26 passed
=====================  ========  ===========================================

The clock tree's round 3 and 4 global routes each took about five minutes
for the one net left (``clknet_0_clk_regs``, whose first diode did not
protect the pin on the layer that broke the rule).

``make signoff`` ended ``11 passed, 1 failed`` (signoff). The sign-off
command's verdict, in both modes at every corner:

.. code-block:: text

   FAIL  antenna      fail pending/nets: nothing fails under the pending row
                      parowan_ec:antenna:nets: remove the row
   OPEN  electrical   slew/func/ss_100C_1v60: 280 pins over; worst clone5345/A 4.639 ns;
                      capacitance/func/ss_100C_1v60: 3 pins over; worst scheduler/_0969_/X 647.5 fF
   OPEN  slack        setup/func/ss_100C_1v60: -1.2164 ns, ring_bridge/core_cmd_data[16]
                      to gen_memory[1].coef_port/write_data[16]; 8 of 21955 endpoints miss
   OPEN  routing      rules/Metal_Spacing/met4: 35
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       fail setup_slack_ns: -1.2164, recorded as -0.70681 (within 0.252)
   SIGNOFF FAIL parowan_ec (not signed off): 26 passed; failed: antenna, record;
         open: routing, slack, electrical; not applicable: frozen, rebuilt, levels

The antenna check passed (0 nets), so its pending row matched nothing and
is removed (commit ccd21d4), and the other rows carry run 21's figures.
``signoff run --record`` on the same build with that pending list then
wrote runs/signoff.csv, which is committed as written, and printed
``SIGNOFF OPEN parowan_ec (not signed off): 27 passed; open: routing,
slack, electrical; not applicable: frozen, rebuilt, levels, record``. The
faults check passed 8 of 8. The figures against run 20:

===========================  ==============  ==============
Figure                       Run 20          Run 21
===========================  ==============  ==============
Setup slack (ss)             -0.707 ns       -1.216 ns
Setup endpoints missing      6               8
Hold slack                   +0.043 ns       +0.045 ns
Cell area                    617,562 um2     618,350 um2
Wire                         2.493 m         2.503 m
Power                        130.6 mW        130.7 mW
Router markers               35              35
Antenna nets                 84              0
Slew pins over (ss)          285             280
Capacitance pins over (ss)   5               3
DRC markers                  0               0
LVS shorts, opens            0, 0            0, 0
IR drop, VPWR                0.016%          0.016%
===========================  ==============  ==============

The layout picture of run 21, drawn by scripts/layout_picture.py from its
final database (6_final.odb) with the fill left out, is
runs/pictures/run21_units.png.

6. Probe 21g: old guides against detours
========================================

Probe 21g ran the ECO stage of 6257689 on run 20's routed database at 8
threads, with one change: before each full global route the stage saves the
guides of the nets without wires, and a net whose new guides run more than
1.15 times the length of its old ones gets its old guides back. The first
route kept 48 of 87 nets on their old guides:

.. code-block:: text

   eco probe: coef_access_data\[28\] keeps its old guides, 1552 um against 3997 um
   eco probe: gen_memory\[1\].coef_port/net2156 keeps its old guides, 1455 um against 6336 um
   eco probe: eco, 87 nets without wires, 48 keep their old guides

After the first route no net was more than 100 um longer than after the
detailed route, and 17 were shorter (26.1 mm in all), against 33 longer and
24 shorter in run 21. ``coef_access_data[28]`` ended at 1,218 um (run 21:
3,210 um), ``gen_memory[1].coef_port/net2156`` at 1,238 um (4,209 um),
``coef_path/net4302`` at 1,779 um (1,788 um). The router ended at 35
markers after each route, and the antenna rounds needed three rounds
(97, 4 and 1 pins) before a fourth found none. The stage's result on its
own extraction, against run 21's:

=====================================  ==============  ==============
Figure                                 Run 21          Probe 21g
=====================================  ==============  ==============
Pins over a slew or capacitance limit  78              37
Setup slack (ss)                       -0.677 ns       +0.077 ns
Hold slack (ff)                        +0.051 ns       +0.049 ns
Antenna nets                           0               0
Router markers                         35              35
Nets longer by more than 100 um        33 (17.3 mm)    1 (0.2 mm)
Nets shorter by more than 100 um       24 (25.0 mm)    24 (27.9 mm)
=====================================  ==============  ==============

The lengths compare the stage's result with the detailed route. The probe
made no final stage, GDS or sign-off run; its figures are the ECO stage's
own, on the nominal extraction, which read fewer slew misses than the
sign-off command's in runs 20 and 21.

7. Run 22
=========

Run 22 is run 21's clone moved forward to commit 3f10746 (the ECO stage of
5b96d99 and documents) with ``FLOW_THREADS=11 JOBS=11 make signoff``: make
found every stage before the ECO stage up to date and reran the ECO stage
(3,522 s) and everything after it. The ECO stage repeated probe 21g's
figures exactly (48 of 87 nets on their old guides; 37 pins over a limit,
setup +0.077 ns, hold +0.049 ns, no antenna net, 35 router markers). A CI
run on a clean clone of 3f10746 ran beside it at 3 threads.

``make signoff`` ended ``11 passed, 1 failed`` (signoff), and the sign-off
command printed:

.. code-block:: text

   OPEN  electrical   slew/func/ss_100C_1v60: 260 pins over; worst ANTENNA_3754/DIODE 1.63 ns
   OPEN  slack        setup/func/ss_100C_1v60: -0.18156 ns, ring_bridge/core_cmd_line[0]
                      to scheduler/core_done_block[12]; 5 of 21955 endpoints miss
   OPEN  routing      rules/Metal_Spacing/met4: 35
   FAIL  record       fail setup_slack_ns: -0.18156, recorded as -1.2164 (within 0.252)
   SIGNOFF FAIL parowan_ec (not signed off): 27 passed; failed: record;
         open: routing, slack, electrical; not applicable: frozen, rebuilt, levels

The pending rows took run 22's figures in commit 92736e0, and ``signoff
run --record`` on the same build then wrote runs/signoff.csv, which is
committed as written, and printed ``SIGNOFF OPEN parowan_ec (not signed
off): 27 passed; open: routing, slack, electrical; not applicable: frozen,
rebuilt, levels, record``. The figures against run 21:

===========================  ==============  ==============
Figure                       Run 21          Run 22
===========================  ==============  ==============
Setup slack (ss)             -1.216 ns       -0.182 ns
Setup endpoints missing      8               5
Hold slack                   +0.045 ns       +0.043 ns
Cell area                    618,350 um2     618,340 um2
Wire                         2.503 m         2.482 m
Power                        130.7 mW        130.6 mW
Router markers               35              35
Antenna nets                 0               0
Slew pins over (ss)          280             260
Slew pins over (tt, ff)      30, 4           0, 0
Capacitance pins over (ss)   3               0
DRC markers                  0               0
LVS shorts, opens            0, 0            0, 0
===========================  ==============  ==============

The worst setup path is no longer a detour: it is a ring-to-core crossing
bounded to 6 ns through eleven cells, one of them a nand2_1 that takes
0.96 ns behind the 354 fF net of ``wire5342``. The 260 slew pins lie on 18
nets, the worst ``gen_memory[1].coef_port/net5018`` (2,171 um, 36 diodes,
1.63 ns).

8. What is left
===============

The antenna class is closed by the ECO stage's rounds. In run 21 setup and
slew got no better: the stage routes every net over a limit again from a fresh
global route, and the global router, which sees the routed block as
congested, sends some of them round detours. Between the detailed route
and the ECO stage's result, 24 nets became shorter (25.0 mm in all:
``coef_path/net4302`` 6,558 to 1,788 um, ``coef_path/net4319`` 4,123 to
1,774 um) and 33 longer (17.3 mm: ``coef_access_data[28]`` 1,202 to
3,210 um, ``gen_memory[1].coef_port/net2156`` 3,512 to 4,209 um). The
worst setup path runs through both of the last two, and the setup repair,
which had reached +0.072 ns on the stage's extraction, ran before the
reroute. Probe 21g (section 6) keeps the old guides of a net whose new
global route is longer, and the flow does so since commit 5b96d99. Not
tried:

- a setup and slew repair after the last round, with one more round for
  the nets that it changes;
- an extraction for the stage's repair like the sign-off command's at ss
  (maximum rules with cut resistances), whose misses the nominal one
  undercounts (78 against 280);
- repeaters in the middle of the long routes, which repair_design on routed
  wires does not insert.

The router's 35 markers stand at the same places after every round
(section 3); they are spacing to the SRAM abstract's obstruction.

Run 22 (section 7) leaves setup at -0.182 ns on a crossing path with a
slow nand2_1, where the ECO stage's nominal extraction reads +0.077 ns, and
260 slew pins at ss on 18 long routes with many diodes: the maximum
extraction for the stage's repair, a repair after the last round and
repeaters on those routes are the next steps.
