.. ===========================================================================
.. 12-run23.rst  ECO stage at the sign-off rules, repeaters and repair rounds
.. ===========================================================================

====================================================================
Run 23 and Its Probes: Sign-off Extraction, Repeaters, Repair Rounds
====================================================================

Run 22 left routing (35 router markers), slack (setup -0.182 ns) and
electrical (260 slew pins at ss) open. The probes below ran the ECO stage
on copies of run 21's routed database (5_2_detail_route.odb, which every
later run shares up to that stage) at 11 threads, the thread count of the
runs, and run 23 is ``make signoff`` on a clean clone of the commit that
they supported.

1. Cause
========

Two causes stood behind the slack and slew misses of run 22.

- The ECO stage extracted with the platform's nominal rules
  (rcx_patterns.rules), and the platform's technology LEF gives no cut
  layer a resistance, so every via counted 0 ohm. The sign-off command
  extracts each corner with the kit's own rules (maximum at ss, minimum at
  ff) and the cut resistances of the kit's technology LEF (mcon 9.3, via
  4.5, via2 and via3 3.41, via4 0.38 ohm). On run 22's result the stage
  read 37 pins over a limit and setup +0.077 ns; the sign-off command read
  260 pins and -0.182 ns. The hand-off SPEF views took the kit's rules
  but no cut resistances either.
- Most nets over the slew limit are routes far longer than their pins'
  spread, left by the global route's antenna rounds and the stage's own
  reroutes. ``coef_path/net4321`` ran 3,027 um between pins 703 um apart,
  through the west margin, at 1.37 ns at ss behind a buf_16;
  ``coef_path/net4302`` ran 6,558 um round the die after the detailed
  route. repair_design buffers a net along a Steiner estimate from its
  pins, so on such a net it can only resize the driver, which is already a
  buf_16 on most of them.

2. Changes
==========

Commit fd2065b:

- flow/cut_rc.tcl sets the kit's cut resistances; the ECO stage's
  extraction, the final report's and the hand-off SPEF views use it.
- The ECO stage extracts ss on the kit's maximum rules and ff on its
  minimum rules, in two sessions at once, and reads each SPEF for its
  corner.
- Repeaters (flow/eco_repeaters.py and ``place_repeaters`` /
  ``connect_repeaters`` in flow/eco_common.tcl): for each net over the slew
  limit after the repair that has no cell the repair added, the script
  builds the graph of the net's routed wires (pieces joined where they
  meet, at vias and through the pins' shapes), finds the path from the
  driver to the farthest load and points at most ``ECO_REPEATER_LENGTH``
  (1,000 um) apart along it, and says which loads lie beyond each point. A
  buf_8 goes at each point, is legalized with every unchanged cell locked,
  and is then joined. Every net of the chain keeps the old route's guides,
  with a box on every layer from each point to its legalized repeater and
  over each cell that the legalizer moved, so the detailed router follows
  the old route and reaches the new pins.
- Repair rounds: up to ``ECO_REPAIR_ROUNDS`` (2) rounds after the first
  pass, each in its own session, extract the round's database and, when a
  net is over a limit or a slack is negative, repair again in the same way
  (repair_design, setup and hold repair, repeaters, legalization, the
  global route of the touched nets, detailed route). An antenna round comes
  first whenever a net breaks a rule. ``ECO_ROUTE_ROUNDS`` is 6.

3. Probes
=========

Probe 23a is the first pass with the new extraction and the repeaters, but
no repair round (the stage as it stood between the two steps of the
change). Probe 23b is one repair round on 23a's last database, run by hand
with the first form of the repeater filter (nets whose cells were all
unchanged). Probe 23c is the whole stage of fd2065b. Each figure is the
stage's own, on the extraction at the sign-off rules.

============================  ===========  ===========  ===========
Figure                        23a          23b          23c
============================  ===========  ===========  ===========
Before the stage: pins over   482          -            482
Before the stage: setup (ss)  -1.786 ns    -            -1.786 ns
Repeaters                     33 on 14     5 on 3       39 on 18
Rounds                        A, A         R            A, A, R, A, R
Pins over a limit, after      99           28           0
Setup (ss), after             -0.193 ns    +0.047 ns    +0.058 ns
Hold (ff), after              +0.062 ns    +0.062 ns    +0.062 ns
Antenna nets, after           0            1            0
Router markers, after         35           35           35
============================  ===========  ===========  ===========

A stands for an antenna round and R for a repair round. In 23a the
repeaters mended the 14 nets that the repair left over the limit (317
pins, ``coef_path/net4302`` got six repeaters along its 6,538 um), but
nets that the first pass routed again came back on new detours:
``net2672`` at 3,064 um and 3.29 ns, and ``coef_access_data[19]`` at
2,456 um, which set the worst setup path (-0.193 ns, a ring-to-core
crossing bounded to 6 ns). 23b's repair round took that path to +0.047 ns
and left ``net2019`` at 1.26 ns on 28 pins, one antenna net and 35
markers. In 23c the second repair round put one repeater on ``net2019``
and the stage ended with no pin over a limit and no antenna net. The
global route of the touched nets took 3 minutes in the first pass (15 in
run 22) and 4 minutes or less in every round; the stage took 72 minutes
beside the first hour of run 23.

4. Run 23
=========

Run 23 is ``FLOW_THREADS=11 JOBS=11 make signoff`` on a clean clone of
fd2065b in a folder of its own, with the locked limits beside it as CI has
them and an empty build folder, run without interruption.
It started at 02:18 and ended its ``make signoff`` at 05:21; a CI run on
a clean clone of fd2065b ran beside it at 3 threads. The stages up to the
detailed route gave the same logs as run 21's (the global route's diode
counts and the detailed route's marker counts compared line by line), and
the ECO stage (3,767 s) repeated probe 23c exactly. The flow's stages took
9,167 s, the global route 1,725 s, the detailed route 1,661 s and the
sign-off command 1,403 s.

``make signoff`` ended ``11 passed, 1 failed`` (signoff), and the sign-off
command printed:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row parowan_ec:electrical:*: remove the row
   FAIL  slack        45 of 46 items passed
           fail pending/*: nothing fails under the pending row parowan_ec:slack:*: remove the row
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/met4: 35 in build/signoff/parowan_ec/routing/violations.txt
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL parowan_ec (not signed off): 28 passed; failed: slack, electrical;
         open: routing; not applicable: frozen, rebuilt, levels

Commit 29477a5 removes the two rows, and ``signoff run
signoff/parowan_ec.toml -j 11 --record`` on the same build wrote
runs/signoff.csv, which is committed as written, and printed:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN parowan_ec (not signed off): 29 passed; open: routing;
         not applicable: frozen, rebuilt, levels, record

The figures against run 22:

===========================  ==============  ==============
Figure                       Run 22          Run 23
===========================  ==============  ==============
Setup slack (ss)             -0.182 ns       +0.058 ns
Setup endpoints missing      5               0
Hold slack (ff)              +0.043 ns       +0.062 ns
Cell area                    618,340 um2     619,084 um2
Wire                         2.482 m         2.502 m
Power                        130.6 mW        130.7 mW
Router markers               35              35
Antenna nets                 0               0
Slew pins over (ss)          260             0
Slew pins over (tt, ff)      0, 0            0, 0
Capacitance pins over        0               0
DRC markers                  0               0
LVS shorts, opens            0, 0            0, 0
Static IR drop               0.016%          0.016%
===========================  ==============  ==============

The worst setup path is the same ring-to-core crossing as in run 22,
bounded to 6 ns (``ring_bridge/core_cmd_kind[1]`` to
``scheduler/core_done_block[12]``), in both modes at ss; hold is worst at
ff in both modes. The sign-off command's slack equals the ECO stage's own
to the picosecond (+0.058 and +0.062 ns), so the stage's extraction now
reads as the command's does. The 35 router markers stand at the same
places as in runs 21 and 22 (the violation lists' coordinates compared).
The picture runs/pictures/run23_units.png is drawn from run 23's final
database.

5. Probe 23d: the router's markers against the SRAM's layout
=============================================================

The sign-off DRC reads the SRAMs as black boxes, so it cannot say whether
the router's 35 markers, which are spacing between its met4 wires and the
SRAM abstract's met4 obstruction, stand near real metal. The probe read the
35 marker points of run 23 (the routing check's violation list), mapped
each into its macro's own frame from the instance's orientation (R90, R270,
MXR90 or MYR90) and origin in the final database, and searched the kit's
GDS of sky130_sram_1kbyte_1rw1r_32x256_8 for met4 drawing shapes (layer
71/20) in square windows of growing half-size around each point, up to
2 um.

=========================  =======  ====================================
Markers                    Count    Nearest met4 in the GDS
=========================  =======  ====================================
Data and clk0 pins         19       a pin strip, 0.62 um away
                                    (found at a half-size of 0.8 um)
clk1 pins of port 1        16       a pin strip, 0.96 to 1.17 um away
                                    (found at 1.0 or 1.5 um)
=========================  =======  ====================================

No other met4 shape lies within 2 um of any marker. The abstract's
obstruction there (for the first marker, rectangles from y = 0.62 um, such
as 30.22 0.62 76.92 1.66 in the macro's frame) covers met4 that the macro
does not draw, so in the layout as drawn the router's wires keep at least
0.62 um from the SRAM's met4, above the 0.4 um wide-metal spacing. This is
a reading of the kit's GDS, not a DRC run on the merged layout; the miss
stays in signoff/pending.

6. What is left
===============

Routing stays open with its 35 markers, after three attempts (the record "Run 21 and Its Probes: Setup Repair,
Antenna and Marker Rounds", section 3, and signoff/pending). Probe 23d
finds no met4 of the SRAM's drawn layout within 0.6 um of any marker; an
abstract with the met4 obstruction taken from the macro's own shapes, or a
DRC run on the layout merged with the SRAM's GDS, was not tried. Noticed
and left as they are:

- The repeater chains keep the old routes' guides, so they mend the slew of
  a detour but not its length: ``coef_path/net4302`` still runs some
  6.5 mm round the die through six repeaters, where its pins lie about
  1 mm apart. The detours come from the global route's antenna rounds. For
  each of the 57 nets of the chains the fresh global route (552 to
  3,416 um, counted along its guide boxes) was shorter than the old guides
  with the repeaters' boxes (2,541 to 11,739 um, counted the same way, the
  boxes on every layer included), but it was not used, to keep the
  repeaters on their routes; whether the fresh routes would have been
  shorter wires was not measured.
- The repeater filter leaves out nets that the same pass's repair gave a
  new cell; the next repair round takes them (``net2019`` in probe 23c).
  With the rounds used up, such a net would stay over the limit.
- The setup margin left at sign-off is 0.058 ns, on the crossing path that
  the ECO stage's setup repair aims at +0.05 ns.
- The ECO stage takes about an hour at 11 threads, most of it in the
  detailed router's passes of each round, even for a round that changes
  one net.
