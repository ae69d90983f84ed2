.. ===========================================================================
.. 19-run32.rst  Run 32, the command registers and the clock trees
.. ===========================================================================

=====================================================
Run 32: the Command Registers and the Clock Trees
=====================================================

Run 30 met the SDC's clock-path limit of 0.30 ns in both clock trees and
lost setup on the ``ring_clk`` to ``clk`` crossing into
``gen_memory[1].coef_port/write_data[22]`` (-0.619 ns against its 6 ns
bound). Run 32 builds the block with two changes:

- The scheduler takes a coefficient command's tap and data into ``clk``
  registers (``command_tap``, ``command_data``) at the grant, when it
  already took the line and the write bit, and drives the command's
  address and data from them at the access one cycle later, the same cycle
  as before. The crossing paths end at these registers, and the wires on
  to the four coefficient ports become ``clk`` paths with a full period.
- Run 30's clock-tree split and ECO clock repeaters
  (runs/patches/run30_clock_split_eco_repeaters.patch) are in the flow
  again.

1. The Crossing in Run 30
=========================

On run 30's ECO database the crossing ran from
``ring_bridge/core_cmd_data[22]`` (channel of lines 2 and 3, about
x = 1,405 um, y = 998 um) through the scheduler's write multiplexer at
(1,365, 1,069) um to the write-data register of line 1's coefficient port
at (531, 1,085) um, in the channel of lines 0 and 1. Its route went north
and east round the die, back west along the band and round the north-west
corner, through seven repeaters; 23 antenna diodes sat on its last net. Of
its 6.17 ns, 1.29 ns were the bridge register's clock to output and 0.69
and 0.77 ns the two multiplexers, so even a direct route of about 1,250 um
between the channels left little of the 6 ns bound. The SDC gives that
bound to every crossing path, under half the core period, so the change
moves the end of the crossing instead of the bound.

2. Verification of the Change
=============================

The sign-off command's function checks on commit e2fe60b (``--only
lock,design,bench,coverage,mutants``, 4 cores) passed: 16 of 16 bench
items, 72 cycles per sample period, latency 1,061 cycles, line coverage
668 of 668, branches 267 of 268, mutants 27 of 30 and 20 of 20 with the
same three survivors as before (verification, section 5.1). The crossings
check of the sign-off run below matched 448 crossings of the command's
qualified entry (408 before), the 40 new registers among them.

3. The Run
==========

Run 32 is ``make signoff`` on a clean clone of e2fe60b, with the locked
limits beside it as CI has them, 8 flow threads and 8 jobs, from 14:23.
The stage times and the slack that each stage's log gives are listed
below (setup at ss, hold at ff, functional mode).

===================  ========  ===========  ==========  ===================================
Stage                Time      Setup        Hold        Note
===================  ========  ===========  ==========  ===================================
Global placement     676 s     -            -
Resize               184 s     -            -
Clock tree           54 s      -            -           197 clock nets split in 8 rounds
Clock-tree repair    45 s      +0.561       +0.114
Global route         777 s     +0.135       +0.101      run 30: -0.307, run 29: +0.208
Detailed route       1,687 s   -            -
ECO, before          -         +0.025       +0.100      32 clock pins over 0.28 ns at ss
ECO, after           1,536 s   +0.185       +0.056      0 clock pins over, 4 rounds
Final                42 s      -            -
===================  ========  ===========  ==========  ===================================

The ECO stage put 49 repeaters on 32 nets in its first round, 13 of those
nets clock nets, then two antenna rounds (77 diodes, 25 buffers) and one
more repair round, after which hold at ff stood at +0.056 ns (+0.013 ns
after the antenna rounds).

The run ended at 16:40 with ``13 passed, 1 failed``: every own check
passed but ``detours-route``, which is open on its pending row (3 nets),
and the sign-off command printed ``SIGNOFF FAIL parowan_ec (not signed
off): 30 passed; failed: record``. The record item failed on one figure,
2,146 excepted endpoints against the recorded 2,426: fewer endpoints lie
behind the 6 ns bound, since the crossing now ends at the command
registers. ``signoff run signoff/parowan_ec.toml
--record`` on the same build wrote runs/signoff.csv from this layout.

4. Figures
==========

===========================  ============================================
Figure                       Run 32
===========================  ============================================
Setup at ss                  +0.185 ns, ``ring_bridge/core_cmd_kind[0]`` to
                             ``scheduler/config_step[14]`` (6 ns bound)
Hold at ff                   +0.056 ns
Clock tree at ss             ``clk`` 0.274 ns, ``ring_clk`` 0.195 ns, no
                             pin over 0.30 ns at any corner
Port skew at ss              0.267 ns (bar 0.500)
Clock-pin slew at tt         0.125 ns (bar 0.150)
Worst data slew at ss        1.232 ns at ``coef_path/_190_/A1`` (bar 1.25)
Power at tt                  132.6 mW
Static IR drop               0.0118%
Cells                        38,404 logic cells (41,078 with buffers and
                             ties)
Die                          1,910.38 x 1,373.60 um (2,624,100 um2)
Wire length                  2.490 m
Detours                      3 nets before the ECO stage, 0 after it
===========================  ============================================

The die is 2.30 um wider than release 1.1's, because the flow sizes the
core from the synthesized cell area at 48% and the new registers add to
it. The SRAMs, channels and the west and north pins stand where they
stood; the east pins moved with the east edge.

The command registers were placed at x = 1,370 to 1,501 um and y = 857 to
1,028 um, in the channel of lines 2 and 3 below the ring bridge.

5. Run 32b and the Release Run
==============================

Run 32b is ``make signoff`` typed again in run 32's clone, moved forward to
commit d22fe98 (the recorded figures). Every stage stamp matched, so no
stage was rebuilt, and it ended as follows.

.. code-block:: text

   open, listed in signoff/pending: detours-route
   14 passed, 0 failed
   SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/parowan_ec.toml --release -j 6`` on the same build,
beside run 32b, printed the same verdict line. The faults check caught 10
of 10 planted faults. The detour check before the ECO stage is the one
open item, and it is not a target of the specification.

The layout picture runs/pictures/run32_units.png is drawn by
scripts/layout_picture.py from run 32's final database.
