.. ===========================================================================
.. 09-closure.rst  Closure by cause: limits, pin grid, strips, run 19
.. ===========================================================================

=====================================================
Run 19 and Its Probes: Sign-off Misses at Their Cause
=====================================================

Run 16 ended with routing, antenna, DRC, LVS, slack and electrical open.
The probes below found a cause for each class, and run 19 is ``make
signoff`` on a clean clone of the commit that holds every fix. The probes
ran at 4 threads on copies of the stage databases, beside other work, so
their times are only comparable with each other.

1. Transition limits and global placement time
==============================================

Both SDCs held the whole design to 0.5 ns with ``set_max_transition 0.5
[current_design]``, although their comment meant only the SRAM's address
and mask inputs. The placer's log of run 16 shows one timing-driven pass,
whose repair_design found 4,643 slew and 210 capacitance violations and
grew the cells by 9.42%, followed by a rebuffering of 44,614 pins. These
two repairs, not the Nesterov iterations (about a minute in all), took
most of the 1,687 s.

The specification now derives the limits (section 7.3): 1.25 ns for data
nets, 0.30 ns for clock nets and 0.5 ns for the SRAM's address and mask
inputs, which the run-time copy of the SRAM's Liberty now states in place
of 0.04 ns. The sign-off configuration reads that copy. On run 16's scan
database (run 19a) and on the database of the new floorplan (run 19b):

==============================  ============  ============  ============
Global placement                Run 16        Run 19a       Run 19b
==============================  ============  ============  ============
Slew violations repaired        4,643         977           968
Capacitance violations          210           249           209
Area added by the repair        +9.42%        +0.94%        +0.87%
Setup slack at the end (ss)     +0.036 ns     +0.191 ns     +0.184 ns
Band density                    64.95%        60.37%        59.32%
Time                            1,687 s       1,050 s       1,096 s
Threads                         11            4             4
==============================  ============  ============  ============

In run 19b, repair_design took 470 s over all 48,361 nets and the
rebuffering about 500 s, of which the last 4,400 pins (the nets of highest
fanout) took 360 s. Holding scan_en and test_mode with dont_touch through
the placer left both times as they were, and so did
``-keep_resize_below_overflow 0``, which still rebuffers. Neither was kept,
and CI runs the flow's own settings.

2. Pin access at the SRAMs
==========================

Every one of run 16's 569 NS Metal markers lies on met4 at the data edge
of a turned macro, 60 to 73 for each. The router gives a macro pin only
planar access points on met4, three for each pin, on the 0.46 um grid of
met4 tracks and half-tracks. Tile boundaries lie on that grid, and run 16's
data edges stood on tile boundaries, so the access point fell on the edge
itself. The router then ran a met4 wire along the edge, which overlaps the
0.38 um pin by 0.15 x 0.19 um (NS Metal).

A test design of one SRAM with 68 buffers on its data pins was placed and
routed at several macro positions. With the data edge at a distance a
inside the nearest grid point:

=========================  =========================================
Data edge                  Markers at the data pins
=========================  =========================================
on the grid (run 16)       50 to 68 NS Metal (3 and 8 iterations)
a from 0.09 to 0.13 um     6 to 14 after 3 iterations, 0 after 8 (R90)
a = 0.06 um                NS Metal left
a from 0.14 to 0.16 um     met3 spacing to the macro's blockage
=========================  =========================================

After eight iterations with a = 0.115 um the counts were 0 (R90), 0 to 1
(MYR90), 0 to 5 (R270) and 2 to 6 (MXR90), the west-facing ones met4
spacing to the macro's blockage. Each data edge now stands 0.345 um back
from its tile boundary (0.115 um inside a grid point), which leaves the
channel-side tile whole. Putting the pin centres on met3 tracks as well
would move the south row's band edge 0.91 um into its tile, past the
0.8 um that the floorplan allows, so the y positions stay. The patch stage
is removed.

3. Ties, strips and antennas
============================

Run 16's global-route repair stopped at its first diode (DPL-0036), which
had no row within reach beside a tie of an unused port-1 input, so 254
nets stayed open. The port-1 inputs (``csb1``, ``addr1``, ``clk1``) face
the die margins and the gap, and their ties had been legalized up to
975 um away. The rows now run on into the north and south margins, one row
beyond each macro row's halo, under soft blockages, and each tie is moved
onto its pin after global placement. The rows on the die edge itself are
removed, because their rails would reach past the die, and a core that
stopped one row short of the edge instead stalled the power grid's channel
repair for more than ten minutes.

With the strips in place the global-route repairs no longer need to keep
any net: the 151 nets that run 16 routed over the margins or the gap are
repaired like the rest. On run 19b's clock-tree database the global route
ended without overflow (3.30 m of wire), repair_design buffered 156 nets,
and the antenna repair inserted 182 jumpers and then 2,033 diodes in its
first iteration without a legalization failure.

That run (19b) was then stopped, because the reroute inside the antenna
repair was still in the global router's overflow iterations 28 minutes
after the diodes went in. The repair now allows ten congestion iterations
and leaves what overflow remains to the detailed router.

4. Global route of run 19
=========================

Run 19 is ``FLOW_THREADS=11 JOBS=11 make signoff`` on a clean clone, in a
folder of its own with the locked limits beside it. Its first attempt
(19c) took commit 8e62639 through the global route in 861 s, without
overflow, with the antenna repair leaving 10 nets open (85 violations
before it). Its stage report, however, showed setup at -1.827 ns and 161
logic pins over the slew limit:

.. code-block:: text

   Startpoint: ring_bridge/core_cmd_data[22]$_SDFFCE_PN0P_ (ring_clk)
   Endpoint:   gen_memory[0].coef_port/write_data[22]$_DFF_P_ (clk)
        4    0.510    4.071    3.045    4.051 ^ scheduler/_0975_/X (sky130_fd_sc_hd__mux2_2)
                                    -1.827   slack (VIOLATED)

The net from ``scheduler/_0975_`` spans 612 um between its pins, but its
global route ran from the channel of lines 2 and 3 up to the north die
edge and round by the east edge, at 0.51 pF. The nets that the antenna
rounds rerouted had taken such detours, after the repairs that had been
made on their earlier routes. The run was stopped in its detailed route,
and the stage now repairs slew, capacitance and setup once more after the
antenna rounds, reroutes the changed nets and gives them two more rounds
(commit 88a9ea8). The same clone was moved to that commit, and make reran
only the global route, whose inputs had changed:

=======================  ============  ============
Global route             Run 19c       Run 19d
=======================  ============  ============
Setup slack (ss)         -1.827 ns     -0.581 ns
Logic pins over slew     161           26
Drivers over cap         4             3
Antenna nets open        10            2
Hold slack (ff)          +0.077 ns     +0.026 ns
Time                     861 s         1,333 s
=======================  ============  ============

The last antenna rounds again lengthened a few nets, among them the
remaining setup miss, the same crossing into line 0's coefficient port.

5. Detailed route of run 19
===========================

The detailed route of run 19d began with 39,282 violations and only one NS
Metal marker, against 564 in run 16, and converged to 127 after seven
iterations. It then stalled, while each iteration grew from 45 s to 3.5
minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 127.
   Viol/Layer        met1   met2   met3   met4
   Metal Spacing        2      1      1    122
   Short                1      0      0      0
   [INFO DRT-0199]   Number of violations = 123.
   [INFO DRT-0199]   Number of violations = 123.
   [INFO DRT-0199]   Number of violations = 122.

At the fifth iteration 125 of the 164 spacing markers lay on met4 at the
SRAMs' edges, 109 of them on the data edges (92 against the macro's own
shapes), on every line and in both rows. The router's default of 64 iterations would not have ended within
the session, so the run was stopped after the tenth iteration, the route
ends after ten (commit 0f41d2b), and make reran the detailed route from the
same global route.

6. Sign-off of run 19
=====================

The detailed route ended with 122 violations after its ten iterations
(2,493 s), the same markers as run 19d at that iteration. The stage times
of run 19, at 11 threads beside other work, are listed below.

=====================  ========  ===========================================
Step                   Time      Result
=====================  ========  ===========================================
floorplan to scan      40 s
global placement       1,207 s
stitch, resize, DP     444 s
clock tree, repair     87 s      setup +0.163 ns, hold +0.104 ns, 595,248 um2
global route           1,333 s   no overflow, 2 antenna nets open
detailed route         2,493 s   122 violations after ten iterations
final                  64 s      setup -0.565 ns (ss), hold +0.038 ns (ff)
views                  253 s     written; the abstract check fails
own checks                       all pass (X check on RTL and netlist,
                                 model, coefficient path, cells, floorplan,
                                 withdrawn SRAM, scan shift, clock report)
sign-off command       1,713 s   SIGNOFF FAIL, 24 passed, record failed
=====================  ========  ===========================================

``make signoff`` ended ``10 passed, 2 failed`` (views and signoff). The
views check found 54 straps of each supply in the layout against 52
full-width strap pins in the abstract: with the core reaching into the
strips, the power grid's free spans now include them, and it lays a short
extra pair in each. The ports of every corner's model passed under the
empty top level (worst setup +2.872 ns and hold +0.485 ns at ss). The
sign-off command's verdict, in both modes at every corner:

.. code-block:: text

   OPEN  antenna      94 nets break an antenna rule (worst ratio 1,458 on met3)
   OPEN  electrical   slew/func/ss: 385 pins over (worst 3.459 ns); capacitance/func/ss: 4
   OPEN  slack        setup/func/ss -1.0022 ns, ring_bridge/core_cmd_data[31] to
                      gen_memory[0].coef_port/write_data[31]; 2 of 21,955 endpoints
   OPEN  routing      120 met4 and 1 met3 spacing, 1 met1 short (VPWR)
   OPEN  lvs          1 short: VPWR with gen_line_buffer[1].receive_buffer/_322_
   OPEN  drc          1 m3.2, 16 m4.2
   FAIL  record       figures moved from runs/signoff.csv (run 18's)
   SIGNOFF FAIL parowan_ec (not signed off): 24 passed; failed: record; open: routing,
         antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels

The faults check passed 8 of 8 (403 s) and the lock 2 of 2. ``signoff run
--record`` on the same build gave ``SIGNOFF OPEN``, 24 passed, and wrote
runs/signoff.csv, committed as written. The figures against run 16:

===========================  ==============  ==============
Figure                       Run 16          Run 19
===========================  ==============  ==============
Setup slack (ss)             +0.030 ns       -1.002 ns
Hold slack                   -0.037 ns       +0.041 ns
Cell area                    666,856 um2     612,290 um2
Wire                         2.489 m         2.460 m
Power                        132.3 mW        130.6 mW
Router violations            623 (8 iter.)   122 (10 iter.)
Antenna nets                 254             94
Slew pins over (ss)          1,073 (0.5 ns)  385 (1.25 ns)
DRC markers                  1,162           17
LVS shorts                   3               1
===========================  ==============  ==============

The set-up script writes the run-time views, less the withdrawn 32x512
macro. Its own lines in run 19's log were overwritten when make ran again
in the clone, so the lines below come from running it again on the same
commit into a scratch folder. That view list and both patched views equal
those of run 19's build. ``make check-withdrawn-sram`` passed on run 19's
build (16 inputs).

.. code-block:: text

   setup: reading /opt/pdk/sky130A/libs.ref/sky130_sram_macros
   setup: removed lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
   setup: removed lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   setup: removed gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
   setup: removed verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
   setup: kept lef/ sky130_sram_1kbyte_1rw1r_32x256_8.lef sky130_sram_1kbyte_1rw1r_8x1024_8.lef sram_1rw1r_32_256_8_sky130.lef
   setup: 22 views in /var/cache/parowan-ec/rel/setup_rerun

With that file committed (c579c0c), ``signoff run signoff/parowan_ec.toml
--release`` on the same build is the release run:

.. code-block:: text

   SIGNOFF FAIL parowan_ec (not signed off): 25 passed; failed: routing, antenna,
         drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels

The record check passed against the new file, and the items that the plain
run gave as open fail under the release bars, with the same figures.

7. What is left
===============

The router's spacing markers at the data edges, the antenna nets that
follow from the skipped detailed-route round, and the slew and setup misses
on the rerouted crossing nets are the open classes. Each has had one
attempt in this run. Not tried: a met4 keep-out along each data edge for
the router, a spacing-aware access to the turned pins, diodes at the
drivers of long nets instead of beside their loads, and a power grid that
keeps its straps out of the strips. Run 19's picture, drawn from its
detailed-placement database, is runs/pictures/run19_units.png.
