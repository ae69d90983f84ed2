.. ===========================================================================
.. 18-run30.rst  Run 30 and its probes, the clock trees and their slew
.. ===========================================================================

=====================================================
Run 30 and Its Probes: Clock Trees and Their Slew
=====================================================

Run 29's clock trees had pins over the SDC's clock-path limit of 0.30 ns at
ss and tt (run 29's record, section 3). Probes 30a to 30c look for a tree
that meets the limit on the final layout, run 30 builds the block with the
two changes that came out of them, and probe 30d tries more ECO rounds on
run 30's route. The changes are: the clock-tree stage splits clock
nets on an estimate that allows for longer routes, and the ECO stage puts a
repeater in the middle of each clock net that the extraction still reads
over 0.28 ns. Run 30's clock trees met the limit at every corner on its
final layout, but its setup slack did not close, so both changes were taken
out of the flow again (commit 4589561) and are kept in
runs/patches/run30_clock_split_eco_repeaters.patch, which applies to commit
697ec45.

1. Probe 30a: the Split at the Clock Tree
=========================================

Probe 29c split each clock net over 0.25 ns at ss (placement parasitics)
onto a copy of its driver beside it, and its detailed route still had clk
nets up to 0.452 ns. On that route the nets over the limit spanned 350 to
420 um between driver and loads and were routed over 700 to 1,000 um, for
example ``clknet_3_3_0_line_clock[1]``: 390 um of spread, 752 um after the
first global route, 1,000 um after the detailed route, of which 352 um on
met2, 0.220 pF and 0.452 ns at the far load. A clkbuf_16 at ss reaches
0.30 ns at its output at about 0.185 pF (0.294 ns at 0.181 pF in the
Liberty table), so these slews come from the capacitance of routes two to
four times their span; the wires' resistance adds little.

Probe 30a ran the clock-tree stage alone on run 29's placed design (equal
to run 30's), with the clock report at ss on placement parasitics, and a
first global route of the result (100 congestion iterations, no clock-tree
repair before it) read on the global route's parasitics. The estimate of
the split was given a longer route by raising the clock layer's resistance
and capacitance per micron by a factor (detour below), and the copy was
placed beside its driver (reach 0) or part of the way to its loads. Rounds
is the most rounds of splitting; "left" counts nets still over the target
on the split's own estimate.

=======  ======  =====  ======  ========  ======  ======  ====  ===========  ==========  =========================
Variant  Detour  Reach  Target  Max wire  Rounds  Splits  Left  Tree, worst  Port skew   First route, worst nets
=======  ======  =====  ======  ========  ======  ======  ====  ===========  ==========  =========================
V1       2.0     0.5    0.28    400       4       159     13    0.530 (11)   0.271       0.565, 0.484, 0.324
V2       2.0     0      0.28    400       4       182     18    0.270        0.161       0.313, 0.305, 0.284
V3       1.0     0.5    0.25    400       4       47      1     0.279        0.411       0.425, 0.416, 0.310
V4       2.5     0.5    0.28    400       4       237     23    0.575 (21)   0.349       0.608, 0.567, 0.544
V5       2.0     0      0.28    400       8       183     0     0.270        0.167       0.341, 0.315, 0.313, 0.302
V6       2.5     0      0.28    400       8       305     0     0.741 (19)   0.224       -
V7       2.0     0      0.28    300       8       145     0     0.280        0.539       -
V8       2.0     0      0.28    250       8       74      0     0.213        0.496       -
V9       2.0     0.5 b  0.28    400       8       172     1     0.256        0.232       0.327, 0.322, 0.309, 0.301
V10      2.0     1.0 b  0.28    400       8       207     3     0.625 (20)   0.722       0.777, 0.532, 0.512
=======  ======  =====  ======  ========  ======  ======  ====  ===========  ==========  =========================

The tree column gives the worst pin of the clk tree at ss in ns and, in
brackets, the pins over 0.30 ns; port skew is the worst port register's
clock arrival from the mean at ss against its 0.50 ns bar. "b" marks a
reach taken only where the driver's input net is driven by a buffer. The
copies placed part of the way to their loads load the net above them with
wire, and where that net is a clock gate's output, which is not split, its
slew rose to 0.48 to 0.61 ns (V1, V4). A shorter ``CTS_MAX_WIRE`` moved the
port skew to its bar (V7, V8). V5 went into the flow (commit bbfe86f):
``CTS_SLEW_TARGET`` 0.28 ns, ``CTS_SLEW_DETOUR`` 2.0, up to eight rounds,
copies beside their drivers. Its first global route still read four clk
nets between 0.30 and 0.34 ns, each from a driver near x 680 to 700 um to
loads between x 430 and 540 um and y 920 and 1,010 um.

2. Probe 30b: a Second Split at the Global Route
================================================

Probe 30b split again after the global route's first route: every clock net
over 0.24 ns on the global route's parasitics was split, the copies were
legalized and the nets routed incrementally, up to three rounds
(runs/patches/probe30b_grt_clock_split.patch, against bbfe86f). It ran on
V5's clock tree after the clock-tree repair. The first round split 9 nets
(worst 0.388 ns) and the second 6, and the second round's incremental route
had not ended after 25 minutes. With ten congestion iterations and
congestion allowed, the loop ended after three rounds with 3 nets over
0.24 ns, but the new copies' own nets, one load each and so not split
again, read up to 0.863 ns: their routes into the channel went round it.
Each split adds a net through the same crowded channel mouth.

Routing the clock nets on met2 to met4 or met1 to met4 instead of met3 to
met4 made the first route's worst clock net worse: 0.432 and 0.455 ns
against 0.388 ns on the same tree.

3. Probe 30c: Repeaters in the ECO Stage
========================================

Probe 30c ran the ECO stage with clock repeaters (the ECO part of commit
2eb1ea3) on probe 29c's detailed route, at 6 threads. The stage counts the
clock pins over 0.28 ns at ss on its extraction among its misses, and its
repair pass puts one clkbuf_16 at the middle of each such net's route to
its farthest load; the loads beyond that point move to it, and both nets
keep the old route's guides. The stage's own readings were as follows.

========================  =======================  ===========  ========  ========
Reading                   Slew and cap violators   Clock pins   Setup ns  Hold ns
                                                   over 0.28
========================  =======================  ===========  ========  ========
Before the stage          424                      29           -0.438    +0.037
After the first pass      47                       2            -0.571    -0.015
and two antenna rounds
After repair round 1      6                        13           +0.129    +0.052
and an antenna round
After repair round 2      0                        14           +0.129    +0.052
========================  =======================  ===========  ========  ========

The first pass put repeaters on 8 clock nets and each repair round on one
more. The clock report at ss on the stage's result reads 15 pins of the clk
tree over 0.30 ns: an antenna buffer (buf_8) that the antenna round of
round 4 put on a clock net, 0.441 ns at its input; the repeater of the last repair
round, which no round checked again, 0.349 ns; and 11 clock pins of
``gen_line_buffer[1]`` registers and a balance inverter at 0.303 to
0.304 ns. The failing setup path before the repair rounds was the
ring-to-core crossing into ``gen_memory[0].coef_port/write_data[23]``,
whose route through ``place2380`` read 2.553 ns of wire delay.

4. Run 30
=========

Run 30 is ``make signoff`` with the Makefile's own settings (8 flow
threads) on a clean clone of commit bbfe86f (the clock-tree split) with the
locked limits beside it and an empty build folder. It was stopped in global
placement once and typed again at 00:51, and it ended at 03:41; the stages
repeat by content, and its detailed placement equals run 29's byte for
byte. During its detailed
route the clone was moved forward to commit 2eb1ea3, which changes only the
ECO stage's inputs, so its ECO stage is 2eb1ea3's.

The clock-tree stage swapped 23 repeaters for clkbuf_16 and split 183 nets
in six rounds. The stages and their slack on their own parasitics are
listed below beside run 29's.

=====================  ===========  ===========  =====================
Stage                  Run 30 s     Setup ns     Run 29 setup ns
=====================  ===========  ===========  =====================
Clock-tree repair      42           +0.433       +0.433
Global route           1,395        -0.307       +0.208
Detailed route         1,992        -2.313       -1.083
ECO stage              3,516        -0.619       +0.053
=====================  ===========  ===========  =====================

The detailed route's slack is the ECO stage's first extraction. The ECO
stage's readings were as follows.

========================  =======================  ===========  ========  ========
Reading                   Slew and cap violators   Clock pins   Setup ns  Hold ns
                                                   over 0.28
========================  =======================  ===========  ========  ========
Before the stage          602                      53           -2.313    +0.049
After the first pass      3                        0            -1.183    -0.043
and two antenna rounds
After repair round 1      1                        0            -0.543    +0.051
and an antenna round
Stage result              0                        0            -0.619    +0.051
========================  =======================  ===========  ========  ========

The first pass put one repeater on each of 17 clock nets. From the first
repair round on, no clock pin read over 0.28 ns at ss. The setup paths that
fail are the ring-to-core crossing (6 ns ``set_max_delay``) into
``gen_memory[1].coef_port/write_data[22]`` (-0.619 ns) and ``[20]``
(-0.326 ns), each through a chain of seven ECO repeaters along a route
round the channel of lines 2 and 3, the detours of review finding F10. Run
29's worst path was the same crossing at +0.053 ns. At the end of run 30's
global route the worst setup path was already this crossing, into
``write_data[22]`` at -0.307 ns, where run 29's global route ended at
+0.208 ns. The new tree has 183 more clock nets, and a different global
route follows from it; whether the extra nets or the changed route cost
the crossing was not separated. The ECO stage's two repair rounds did
not win the slack back.

The rest of ``make signoff`` ran on that database. It ended as follows.

.. code-block:: text

   PASS gds (8059 s)
   OPEN detours-route (4 s)
       | check_detours: 47938 signal nets checked, 15 listed, 0 unrouted, limit 3 x HPWL + 500 um: FAIL
   PASS detours-final (2 s)
       | check_detours: 48146 signal nets checked, 0 listed, 0 unrouted, limit 3 x HPWL + 500 um: PASS
   PASS clocks (149 s)
   FAIL signoff (1176 s)
       | PASS  faults       10 of 10 items passed, 286 s
       | FAIL  record       15 of 17 items passed, 0 s
       |         fail excepted_endpoints: 2424, recorded as 2426 (within 0.02)
       |         fail setup_slack_ns: -0.61937, recorded as 0.053136 (within 0.252)
       | SIGNOFF FAIL parowan_ec (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, levels
   open, listed in signoff/pending: detours-route
   13 passed, 1 failed

The record item fails because runs/signoff.csv holds release 1.1's
figures, from which run 30's differ. Its figures beside run 29's (release
1.1's layout):

=====================  ===========  ===========
Figure                 Run 30       Run 29
=====================  ===========  ===========
Setup at ss            -0.619 ns    +0.053 ns
Hold at ff             +0.051 ns    +0.070 ns
Cell area              623,090 um2  619,955 um2
Wire length            2.563 m      2.515 m
Power at tt            132.79 mW    130.79 mW
Detours, detailed      15 nets      10 nets
route
Detours, final         0 nets       1 net
=====================  ===========  ===========

The clock report on the final layout passed every item in both modes at
every corner. In functional mode at ss:

.. code-block:: text

   PASS port_skew/clk/func/ss              0.250 ns from the mean at gen_line_buffer[0].receive_buffer/sample[11][11]$_DFFE_PP_/CLK, bar 0.500 ns
   PASS clock_slew/clk/func/ss             worst 0.211 ns, 0 of 8466 pins over the SDC's 0.300 ns
   PASS clock_slew/ring_clk/func/ss        worst 0.173 ns, 0 of 351 pins over the SDC's 0.300 ns
   PASS clock_tree_slew/clk/func/ss        worst 0.275 ns at clkbuf_leaf_19_line_clock[0]/A, 0 of 11781 pins over the SDC's 0.300 ns
   PASS clock_tree_slew/ring_clk/func/ss   worst 0.184 ns at clkbuf_leaf_1_ring_clk/A, 0 of 446 pins over the SDC's 0.300 ns

At tt the worst pins were 0.171 ns (clk) and 0.115 ns (ring_clk), at ff
0.120 and 0.084 ns.

Since run 30 does not sign off, commit 4589561 takes both changes out of
the flow, which builds release 1.1's layout again, and keeps them as
runs/patches/run30_clock_split_eco_repeaters.patch.

5. Probe 30d: More Repair Rounds on Run 30's Route
==================================================

Probe 30d ran run 30's ECO stage again on run 30's detailed route at 6
threads, with four repair rounds instead of two and eight rounds in all.
Its readings up to run 30's last round equal run 30's. The further repair
rounds did not win back the crossing:

========================  =======================  ===========  ========  ========
Reading                   Slew and cap violators   Clock pins   Setup ns  Hold ns
                                                   over 0.28
========================  =======================  ===========  ========  ========
After repair round 1      1                        0            -0.543    +0.051
and an antenna round
After repair round 2      0                        0            -0.619    +0.051
and an antenna round
After repair round 3      0                        0            -0.688    +0.051
Stage result (after       0                        0            -0.688    +0.051
repair round 4)
========================  =======================  ===========  ========  ========

Each repair round puts repeaters on the failing path's nets along their
routes and sizes its cells, and the routes themselves, round the channel of
lines 2 and 3, stay as they are.

6. Not Checked
==============

- Probe 30a's first global routes ran without the clock-tree repair
  before them; only V5 was read again after the repair (probe 30b, worst
  0.388 ns on the first route).
- Whether run 30's setup loss on the crossing comes from the 183 extra
  clock nets or from a route that differs for other reasons was not
  separated, and no layout picture of run 30 was drawn.
- Probe 30c found an antenna buffer (buf_8) that the ECO stage's antenna
  round put on a clock net, and a clock repeater of the last repair round
  that no round read again; whether run 30 has antenna buffers on clock
  nets was not read, since its clock report passed.
- Run 30's clock report and sign-off ran once, at 8 threads; probes 30c and
  30d ran at 6 threads.
- The clock faults of the sign-off configuration stay at ff; with run 30's
  tree they could run at ss, which was not tried.
