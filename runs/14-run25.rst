.. ===========================================================================
.. 14-run25.rst  ECO stage on run 24's detailed route
.. ===========================================================================

===========================================================
Run 25 and Its Probe: the ECO Stage on Run 24's Route
===========================================================

Run 24's third start stopped in the ECO stage's first repair round with
GRT-0232, after its first pass and two antenna rounds had left setup at
-2.252 ns at ss, hold at -0.134 ns at ff and 222 pins over a limit on the
stage's extraction. The detailed route under it had ended with no
violation. This record covers the probe that read the stage's databases,
the changes that it led to, and run 25, which ran the changed stage and
everything after it on run 24's detailed route.

1. Probe 24b: where run 24's ECO stage lost its timing
=======================================================

Probe 24b read run 24's detailed-route database and the stage's first and
second databases (5_2_detail_route.odb, 5_3_eco_0.odb, 5_3_eco_1.odb) with
parasitics extracted as the stage extracts them (the kit's maximum rules at
ss, minimum rules at ff, cut resistances of its technology LEF), and
reported the worst paths of every group at ss (setup) and ff (hold).

Before the stage, four endpoints failed setup, all on the crossing from
``ring_clk`` to ``clk`` under its 6.0 ns maximum delay, from
``ring_bridge/core_cmd_data[*]`` through the scheduler's write multiplexer
to ``gen_memory[*].coef_port/write_data[*]``: -1.083, -0.805, -0.471 and
-0.253 ns. Each ran through one or two routes of 2,200 to 2,600 um between
pins a few hundred um apart. ``gen_memory[1].coef_port/net2161``, from
``place2162`` at (1374, 1061) um to ``wire5027`` at (1280, 819) um, ran
2,568 um, and its guides reached the north and east edges of the die: the
route leaves the channel between the coefficient stores of lines 2 and 3
at the north edge and comes back into the band down the east edge.

After the first pass, the worst crossing path was at -1.985 ns (it had
been -0.805):

.. code-block:: text

   gen_memory[1].coef_port/place2162/X (buf_12)  3 loads  0.948 pF  slew 3.802
   gen_memory[1].coef_port/wire5027/A             wire delay 1.991 ns

The setup repair had resized ``place2162`` and cloned ``wire5027`` twice;
the clones went to (509, 1069) and (516, 952) um, beside the far loads,
870 um west of the net's old guides. The net then ran 4,504 um instead of
2,568 um. The repair estimates the nets that it changes from wire-load
models (EST-0027), so it does not see that a clone's input joins a route.
Because the net had a new cell on it, the repeaters were put on the net
after ``wire5027`` instead.

Hold at ff went from +0.071 to -0.136 ns at the scan input of
``gen_line_buffer[1].receive_buffer/sample[17][7]``: its launch clock
arrival stayed at 1.49 ns and its capture arrival rose from 1.732 to
1.938 ns. The antenna rounds had routed clock nets again on new guides
(``clknet_leaf_166_clk_regs``, 614 to 973 um; ``clknet_leaf_520_clk_regs``,
366 to 455 um), because a new diode's pin missed the old ones.

In the same rounds 22 nets took their new guides because a new cell's pin
missed the old ones by a few sites. On the second database the worst path
of the ``clk`` group (``residual_stage/received[7]``, -2.252 ns) ran
through two such nets: ``place3331/X`` at 0.705 pF and a 3.08 ns slew, and
``residual_stage/place2251/X`` at 0.405 pF and 3.33 ns
(``residual_stage/net3237``, 911 um of old guides against 1,270 um of
new).

GRT-0232 came from ``global_route -end_incremental``, which ran without
``-allow_congestion``; the full global route after it already had the flag.

2. Changes
==========

Commit 3e33baf, in the ECO stage (flow/eco_common.tcl):

- The setup repair on the routed database sizes and swaps pins only
  (``-skip_gate_cloning -skip_buffering -skip_buffer_removal``).
- The nets on the worst path to each endpoint with negative setup slack
  join the slew violators in the repeater plan, when no new cell is on
  them; eco_repeaters.py leaves alone those whose route is under 1,000 um.
- A net whose old guides miss a pin by at most 50 um keeps them, with a
  box on every layer from that pin to the nearest old guide, one
  global-route cell wider all round; a net with a pin farther away takes
  its new guides, as before.
- A clock net keeps its old guides whenever they reach its pins that way,
  whatever the length of its new ones.
- The incremental global route ends with ``-allow_congestion``.

Commit 2591ab7 makes the output folder of ``make check-sram-drc`` absolute:
the kit's deck wrote a relative report path under the input's folder, and
the check failed in run 25 on the missing report (section 3).

3. Run 25
=========

Run 25 is run 24's clone (a clean clone of 79a40b4, with its empty build
folder and the locked limits beside it, moved forward with ``git pull`` to
each commit named here). No stage was run by hand: each ``make`` call found
every stage up to the detailed route up to date by its content stamps, and
reran every stage whose inputs had changed.

``FLOW_THREADS=10 JOBS=10 make eco`` at 3e33baf's ECO stage (2,659 s):

.. code-block:: text

   eco: before, 511 slew and capacitance violators, setup -1.083 ns at ss, hold 0.019 ns at ff
   eco: eco, after setup repair -0.978 ns at ss
   eco: eco, 27 nets over the slew limit with no new cell on them
   eco: eco, 12 more nets on failing setup paths with no new cell on them
   eco: 60 repeaters on 28 nets, 417 loads moved to them
   eco: eco, 175 nets routed again, 144 of them on their old guides
   eco: antenna round 1, 97 pins, 52 diodes, 45 buffers
   eco: antenna round 2, 7 pins, 3 diodes, 4 buffers
   eco: antenna round 3, 1 pins, 1 diodes, 0 buffers
   eco: round_4, 40 slew and capacitance violators, setup -0.737 ns at ss, hold 0.069 ns at ff
   eco: repair_4, after setup repair -0.471 ns at ss
   eco: antenna round 5, 1 pins, 1 diodes, 0 buffers
   eco: round_6, 0 slew and capacitance violators, setup 0.053 ns at ss, hold 0.070 ns at ff
   eco: after, 0 slew and capacitance violators, setup 0.053 ns at ss, hold 0.070 ns at ff

Every detailed route of the stage ended at 0 markers (the first pass's
in 8 iterations from 4,331), and the last antenna check reported no
violation. The worst path of the repair round ran through six repeaters
of 0.46 to 0.63 ns each on a route of about 5,500 um (the two detours
above); the round's sizing and one more repeater chain brought it to
+0.053 ns.

``FLOW_THREADS=11 JOBS=11 make signoff`` at 3e33baf then ran the final
stage, GDS, views and every check, and ended ``11 passed, 2 failed``
(sram-drc, signoff). The sign-off command printed

.. code-block:: text

   SIGNOFF FAIL parowan_ec (not signed off): 29 passed; failed: faults, record; not applicable: frozen, rebuilt, levels
   error sram_edge_met4: the command fails without the fault: check_sram_drc: FAIL, report or windows not read: [Errno 2] No such file or directory: 'build/sram_drc/beol.lyrdb'
   fail excepted_endpoints: 2426, recorded as 2424 (within 0.02)

Routing, antennas, DRC (3 of 3, 830 s), LVS (10 of 10, 534 s), slack and
electrical passed. The sram-drc step and the fault failed on the relative
report path; run by hand with 2591ab7's script on run 25's GDS the check
printed ``PASS, 0 markers inside the windows`` (806 markers at window
edges left out), and with the fault's rectangle ``m4.2 1 markers``,
``FAIL``. The record item compares with runs/signoff.csv, which held run
23's figures.

With the clone moved forward to 2591ab7, ``signoff run
signoff/parowan_ec.toml -j 11 --record`` on the same build wrote
runs/signoff.csv (committed as written) and printed

.. code-block:: text

   PASS  routing      6 of 6 items passed, 335 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        45 of 45 items passed, 123 s
   PASS  ir           2 of 2 items passed, 399 s
   PASS  lvs          10 of 10 items passed, 653 s
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  faults       9 of 9 items passed, 339 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS parowan_ec: 30 passed; not applicable: frozen, rebuilt, levels, record

Report excerpts (build/signoff/parowan_ec/report.json):

.. code-block:: text

   routing     0 of 50016 signal nets open; 0 violations; 0 shorts; wire 2,515,159 um, 429,538 vias
   antenna     0 nets break an antenna rule
   drc         ran 236 KLayout rules; 0 markers (SRAMs as black boxes; density not checked)
   lvs         compared 115211 instances, 51159 nets and 116 ports; 0 opens, 0 shorts
   setup/func/ss_100C_1v60   0.053136 ns, ring_bridge/core_cmd_data[16]$_SDFFCE_PN0P_/Q to gen_memory[1].coef_port/write_data[16]$_DFF_P_/D
   hold/func/ff_n40C_1v95    0.069609 ns, gen_memory[0].coef_port/write_data[20]$_DFF_P_/Q to gen_line_buffer[1].receive_buffer/sample[17][7]$_DFFE_PP_/SCD
   slew/func/ss_100C_1v60    0 pins over; worst gen_line_buffer[0].receive_buffer/_421_/A1 1.233 ns (at most 1.25)
   drop/VPWR   0.0096 % (at most 3); drop/VGND 0.009 %

The picture runs/pictures/run25_units.png is drawn by
scripts/layout_picture.py from run 25's final database.

Against run 23: setup +0.053 ns (+0.058), hold +0.070 ns (+0.062), router
markers 0 (35), cell area 619,955 um2 (619,084), wire 2.515 m (2.502 m),
power 130.8 mW (130.7 mW), excepted endpoints 2,426 (2,424).

With the clone moved forward to 256909a (the record above and the
committed runs/signoff.csv), ``FLOW_THREADS=11 JOBS=11 make signoff`` found
every stage up to date, ran every own check (sram-drc: ``PASS``, 13 s) and
the sign-off command, and ended ``13 passed, 0 failed``:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 287 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

The port timing table of the integration notes was written again from run
25's views (``make integration-timing``).

4. Run 26
=========

Run 26 is ``FLOW_THREADS=11 JOBS=11 make signoff`` on a clean clone of
256909a in a folder of its own, with the locked limits beside it as CI has
them and an empty build folder, run without interruption from 17:45 to
20:26. The synthesized netlist's SHA-256 and the logs from the resize
stage to the global route (paths and times left out) equal run 24's; the
detailed route ended with no violation after the same iteration counts;
the ECO stage printed the same lines as run 25's (2,840 s at 11 threads).
The final netlist and DEF equal run 25's, paths aside. Stage times:
global placement 880 s, global route 1,464 s, detailed route 2,308 s, ECO
2,840 s, the gds step with synthesis 8,062 s, the sign-off command 1,159 s.
``make signoff`` ended ``13 passed, 0 failed``:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 535 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  faults       9 of 9 items passed, 290 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels
