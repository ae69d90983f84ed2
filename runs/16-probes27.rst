.. ===========================================================================
.. 16-probes27.rst  Channel mouths, detours and the met5 pitch
.. ===========================================================================

=================================================================
Probes 27a to 27e: Channel Mouths, Detours and the met5 Pitch
=================================================================

Release 1.1 signs off with +0.053 ns of setup margin on a ring_clk to clk
crossing whose route runs round the north and east margins of the die.
These probes read run 26's databases and ran its global-route stage again
with one change each, to find why nets leave the channels that way, and
laid the met5 grid on one pitch at the power-grid stage. Every probe ran
beside the release run at 3 or 4 threads. The detour count below is the
number of signal nets whose route, or global-route guide, is longer than
three times the half-perimeter of its pins plus 500 um.

1. Probe 27a: Congestion and Detours on Run 26
===============================================

The global router saves its usage and capacity per tile in the database.
In run 26's global-route database the channel of lines 2 and 3, north
row, is full on both vertical layers from its mouth (y = 883 um) to about
y = 1,100 um, and has room above it. The following table gives usage over
capacity for tiles at x = 1,370 to 1,482 um.

=============  ==============  ============  ============
Height         met2            met4          met3
=============  ==============  ============  ============
y = 887 um     14 to 15 / 15   6 to 7 / 7    2 to 9 / 10
y = 971 um     13 to 15 / 15   5 to 7 / 7    5 to 8 / 10
y = 1,097 um   11 to 15 / 15   4 to 7 / 7    2 to 6 / 10
y = 1,286 um   6 to 15 / 15    1 to 6 / 7    1 to 5 / 10
=============  ==============  ============  ============

The channels hold 149,000 um2 of cells, the band 467,000 um2. The channel
of lines 2 and 3 holds, north of the band, the ring bridge (11,532 um2),
the ring node (7,186 um2), 3,866 um2 of coef_path, 3,115 um2 of the
correlator, 1,874 um2 of the scheduler and the coefficient ports of lines
2 and 3 (4,502 um2). Its south part holds 17,501 um2 of the correlator.

The stage was run again on run 26's clock-tree database at 3 threads, with
the guides written after each step. Its final guides equal run 26's byte
for byte. The detours by step are listed in the following table.

===============================================  ========  ==========================================
Step                                             Detours   Nets
===============================================  ========  ==========================================
First global route (25 overflow iterations)      5         coef_path fan-outs from the channel of
                                                           lines 0 and 1 to line selects up the
                                                           channel of lines 2 and 3
Electrical repair, incremental route             10        and coef_access_data bits from the
                                                           scheduler's write multiplexer up the
                                                           channel of lines 2 and 3
Setup and hold repair, incremental route         9
First antenna repair (diodes and jumpers)        13        gen_memory[1].coef_port nets of the
                                                           worst crossing paths join
Final guides                                     11
Detailed route before the ECO stage (run 26)     10        ``make check-detours-route``
Final route (run 26)                             1         ``make check-detours-final``
===============================================  ========  ==========================================

``gen_memory[1].coef_port/net2161`` (pins at (1,377, 1,062) and (1,281,
820) um) takes its 2,604 um guide at the first antenna repair and keeps it
to the end. The line selects and the write multiplexer take words from or
give words to all four lines, yet the placer put them up the channel of
lines 2 and 3, since it measures the straight line across the macros.

2. Probe 27b: Soft Blockage over the Channel Mouths
===================================================

A soft blockage over the lowest 100 um of each channel (next to the band)
kept the placer out of the mouths. The channels fell from 149,000 to
121,000 um2 of cells and the band rose to 61.7% (59.9%). The first global
route then did not converge:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Total           687460        376462           54.76%             3 /  2 / 43

with 3.666 m of wire against 3.259 m. The fix was dropped. Runs 10 and 11
(units moved into the band) had failed the same way.

3. Probe 27c: Antenna Repair with Diodes Only
=============================================

The global-route stage of run 26 with ``repair_antennas -diode_only`` in
both antenna repairs gave 1 detour after the first antenna repair (13 with
jumpers), but 9 in its final guides (11), after the setup repair's
incremental route and the second repair. Setup at the end of the stage was
-1.050 ns at ss (+0.208 ns with jumpers), hold +0.065 ns, and 9 nets broke
an antenna rule (5). The change was not taken into the flow. The detours
come back in the incremental routes after each repair, which run with ten
congestion iterations and congestion allowed.

4. Probe 27d: met5 Straps on One Pitch
=======================================

The power-grid stage was run on run 26's tap database with the grid of the
specification's power-grid section (three strap pairs in each 27.245 um
pitch). It laid 151 full-width straps of each net and no short strap, and
each of the 32 macro bars got its via array, as in run 26. With a pitch of
27.2 um the stage stopped as intended:

.. code-block:: text

   pdn: no VPWR strap of the 27.2 um grid lies on the bar at 485.18 um

One strap of each net per pitch cannot land on all four bars of a macro:
the VGND bars are 475.32 um apart and the VPWR bars 468.52 um, and the
largest divisor of both is 0.68 um. An abstract written from that database
passed the abstract check with its new strap-grid item, and failed it with
one VPWR strap moved 1.0 um north (``VPWR at 1358.020`` off the grid). Run
26's abstract, laid on spans, fails the item.

5. Probe 27e: All met2 Tracks in the Channels
=============================================

A region adjustment gave the global router every met2 track in the four
channels (20% kept back elsewhere). The first global route still held the
same 5 detours, with 3.275 m of wire, so the probe was stopped there.

6. Run 28: the Pitch Grid through make signoff
==============================================

Run 28 is ``FLOW_THREADS=6 JOBS=6 make signoff`` on a clean clone of
commit 04c766c (the pitch grid on, the detour steps and the faults
``detour_moved_load`` and ``strap_off_pitch``), with the locked limits
beside it, from 03:09 to 06:57. Its placement and routes differ from run
27's from global placement on (77,510 cells at the end of the global route
against 77,318), since it ran at 6 threads. It ended ``12 passed, 1
failed`` and

.. code-block:: text

   OPEN detours-route (3 s)
   OPEN detours-final (3 s)
   SIGNOFF FAIL parowan_ec (not signed off): 28 passed; failed: electrical, faults, record; not applicable: frozen, rebuilt, levels
   fail slew/func/ss_100C_1v60: 1 pins over; worst gen_memory[0].coef_sram/macro/din0[21] 1.292 ns (at most 1.25)
   error detour_moved_load: the command fails without the fault: check_detours: 47865 signal nets checked, 1 listed, 0 unrouted, limit 3 x HPWL + 500 um: FAIL
   fail excepted_endpoints: 2424, recorded as 2426 (within 0.02)

The grid itself passed: the abstract check's strap-grid item, the faults
check's ``strap_off_pitch`` fault, the grid, DRC and LVS checks, and IR
(0.0101% on VPWR, 0.0086% on VGND, with 453 met5 pin shapes of each net).
The following table compares run 28 with run 27.

===============================================  ==============  ==============
Figure                                           Run 27          Run 28
===============================================  ==============  ==============
Setup at ss before the ECO stage                 -1.083 ns       +0.095 ns
Slew and capacitance nets before the ECO stage   511             522
Detours before the ECO stage                     10              7
Setup at ss, sign-off                            +0.053 ns       +0.089 ns
Hold at ff, sign-off                             +0.070 ns       +0.100 ns
Slew misses, sign-off                            0               1 pin
Detours on the final route                       1               1
Cell area                                        619,955 um2     616,510 um2
Wire length                                      2.515 m         2.483 m
Power                                            130.8 mW        130.6 mW
ECO stage                                        2,970 s         5,918 s
===============================================  ==============  ==============

The faults miss comes from the check's own fault, which needs a pass on the
clean build and is therefore taken out (commit 0f0e285); the record miss
from a layout other than the recorded one. The slew miss is a net that the
ECO stage left at its end (1 violator). The pitch grid therefore stays off
by default. Because run 28's layout differs from run 27's in every stage
after the power grid, it does not show whether the grid alone moves any
route.

7. Not Run
==========

No probe reached the detailed router. The ring bridge and the scheduler's
write multiplexer were not moved, and the incremental routes after each
repair were not run with more congestion iterations or without congestion
allowed. Review finding F10 stays open.
