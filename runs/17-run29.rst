.. ===========================================================================
.. 17-run29.rst  Run 29, stream limits and clock network slew
.. ===========================================================================

===============================================================
Run 29 and Its Probes: Stream Limits and Clock Network Slew
===============================================================

Run 29 rebuilds release 1.1's layout on a new machine and carries two
repairs that need no change to the RTL or the layout: source limits for the
transmit and receive streams, and a clock report that reads the slew at
every pin of each clock's network. Probes 29a and 29c look for a clock tree
that meets the SDC's clock-path limit of 0.30 ns at ss.

1. Runs
=======

Run 29 is ``make signoff`` with the Makefile's own settings (8 flow threads,
8 jobs) on a clean clone of commit b623a6e, with the locked limits beside it
and an empty build folder. It ran from 17:23 to 20:37 and ended as follows.

.. code-block:: text

   PASS clocks (172 s)
   PASS signoff (1336 s)
       | SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels
   open, listed in signoff/pending: detours-route detours-final
   13 passed, 0 failed

Every figure that the sign-off command records equals run 27's, so the
layout of release 1.1 was built again exactly:

.. code-block:: text

   figures: bench_sample_cycles=72 bench_residual_latency_cycles=1061 synth_cells=40830
   die_area_um2=2.6209e+06 core_area_um2=2.5931e+06 cell_area_um2=6.1995e+05
   wire_length_um=2.5152e+06 power_mw=130.79 period_ns=12.58 setup_slack_ns=0.053136
   hold_slack_ns=0.069609 timed_endpoints=45137 exceptions=16 excepted_endpoints=2426
   max_delays_ns=26

Run 29b is the same clone moved forward to commit df4cce4, which adds the
testbench's pairing run, the clock report's network item and its fault, and
``make signoff`` typed again. The flow stages were up to date by the content
of their inputs, so only the checks ran. It ended as follows, with the
clock report open on the rows of signoff/pending.

.. code-block:: text

   OPEN clocks (159 s)
   PASS signoff
       | PASS  faults       10 of 10 items passed, 317 s
       | SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels
   open, listed in signoff/pending: detours-route detours-final clocks
   12 passed, 0 failed

The figures equal run 29's. The mutant check caught 27 of 30 mutants over
all modules and 20 of 20 in control logic, with the same three survivors as
before, and the bench passed its 16 items (12 runs).

``signoff run signoff/parowan_ec.toml --release`` on the same build, with
its own output folder, ran from 21:17 to 21:46 and printed

.. code-block:: text

   PASS  faults       10 of 10 items passed, 377 s
   SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

The sign-off command's own checks do not include the clock network item,
which stays open in ``make signoff``.

The stage times of run 29 are listed in the following table, in seconds at
8 threads.

=====================  ========  =====================  ========
Stage                  Time      Stage                  Time
=====================  ========  =====================  ========
Synthesis              101       Clock tree             26
Global placement       662       Clock-tree repair      41
Scan stitch            69        Global route           1,501
Resize                 240       Detailed route         2,190
Detailed placement     14        ECO stage              2,754
=====================  ========  =====================  ========

2. Stream Limits
================

With one transmit stream far ahead, the shared in-order transmit queue held
a word of that line for its history, the other lines' words queued behind
it, and a receive source that waited for one of them stopped both streams
for good. The interface now limits each line's lead to 192 samples and its
lag to 16 samples, and the design is unchanged (interface, section 2;
specification, section 4.1). The testbench's pairing run keeps its sources
on both limits and passes. With ``+lead=300``, the old case, it fails:

.. code-block:: text

   BENCH FAIL pairing lead 300: cycle 816, ...: transmit sample 261 of line 0 held off over 72 cycles
   BENCH FAIL pairing lead 300: cycle 20761, ...: no transmit or receive word moved for 20000 cycles
   (tx_valid 1 line 0, rx_valid 0 line 1), line 0 tx 261/428 rx 5/128, line 1 tx 4/128 rx 4/128, ...

Sweeps outside the rules gave no hold-off up to a lead of 230, hold-offs
without a stop from 235 to 244, and a stop from 245. A lag of 17 passed and
a lag of 24 stopped.

3. Clock Network Slew
=====================

OpenSTA holds the pins inside a clock tree to the design's 1.25 ns limit and
not to the SDC's ``-clock_path`` limit, so the clock report now traces every
pin of each clock's network and holds it to 0.30 ns. On run 29's final
layout the clock pins of the registers and SRAMs meet the limit at every
corner (0.214 ns at ss), but the trees do not.

.. code-block:: text

   FAIL clock_tree_slew/clk/func/ss        worst 0.684 ns at clkbuf_leaf_7_line_clock[3]/A, 249 of 11375 pins over the SDC's 0.300 ns
   FAIL clock_tree_slew/ring_clk/func/ss   worst 0.313 ns at clkbuf_leaf_1_ring_clk/A, 11 of 442 pins over the SDC's 0.300 ns
   FAIL clock_tree_slew/clk/func/tt        worst 0.412 ns at clkbuf_leaf_7_line_clock[3]/A, 25 of 11375 pins over the SDC's 0.300 ns
   PASS clock_tree_slew/clk/func/ff        worst 0.284 ns at clkbuf_leaf_7_line_clock[3]/A, 0 of 11375 pins over the SDC's 0.300 ns

The ports, the port buffers, the root, the four line clock gates and the
leaf buffers' outputs stay within the limit. Two kinds of net are over. The
tree builder's last branch buffers (clkbuf_16) each drive 8 to 16 leaf
buffers (clkbuf_16, 7.5 fF at the input) over 250 to 500 um, for example
``clknet_2_1__leaf_line_clock[0]`` with 16 loads at 0.498 ns. The repeaters
that ``repair_clock_nets`` puts on long clock wires are buf_6 and buf_8, and
their routes came back two to three times their span: ``net4446`` into
``clkbuf_leaf_7_line_clock[3]`` spans 383 um, is routed over 1,159 um and
reads 0.684 ns, against 0.239 ns at the clock-tree stage.

Probe 29a tried fixes on run 29's placed design with the clock-tree stage
alone and placement parasitics, where the tree read 184 to 195 pins over at
up to 0.427 ns. The characterization slew limits of 0.20 and 0.25 ns changed
nothing. Two sink-clustering levels gave 247 pins at 0.621 ns, and buffers
every 100 um 172 pins at 0.436 ns. Cloning each branch buffer over 0.25 ns
and placing the clone among its loads
(runs/patches/probe29a_clock_branch_clones.patch) left at best 80 pins at
0.505 ns, because each clone lengthens the net that feeds it. A shorter
``CTS_MAX_WIRE`` (250 or 200 um) put the port skew at 0.70 and 0.84 ns,
over its 0.50 ns bar, and clkbuf_8 leaves put the register clock pins over
0.150 ns at tt.

Probe 29c places each clone beside its original on the same input net, so
that the net above gains one pin and no wire, and swaps every repeater of
``repair_clock_nets`` for clkbuf_16. At the clock-tree stage it read 0 pins
over at ss (worst 0.252 ns, 0.165 ns at tt), with port skew 0.249 ns (0.240
before), 595 hold buffers (539) and setup +0.433 ns before routing (equal).

Probe 29c was started at 20:39 as ``make signoff`` in a copy of run 29's
build with that change, so that the flow ran again from the clock tree at 8
threads. Its clock-tree stage split 52 nets in four rounds and swapped 23
repeaters. Its global route ended with setup +0.079 ns at ss and hold
+0.058 ns at ff on the stage's estimate. The clock report at ss on its
detailed route, with the extraction that the ECO stage makes first, reads
as follows; on run 29 the same reading gave 259 pins at 0.686 ns for clk
and 11 at 0.314 ns for ring_clk, within 0.002 ns of its final layout.

.. code-block:: text

   PASS port_skew/clk/func/ss              0.279 ns from the mean at gen_line_buffer[0].receive_buffer/sample[11][11]$_DFFE_PP_/CLK, bar 0.500 ns
   PASS clock_slew/clk/func/ss             worst 0.208 ns, 0 of 8466 pins over the SDC's 0.300 ns
   FAIL clock_tree_slew/clk/func/ss        worst 0.452 ns at wire4464/A, 28 of 11475 pins over the SDC's 0.300 ns
   PASS clock_tree_slew/ring_clk/func/ss   worst 0.182 ns at clkbuf_leaf_16_ring_clk/A, 0 of 446 pins over the SDC's 0.300 ns

The ring_clk tree meets the limit, and the clk tree has 28 pins over, the
worst at a repeater's input and at the leaf buffers of one line_clock[0]
branch. The ECO stage, the final layout and the sign-off of probe 29c were
not reached in this record, and the change is not in the flow
(runs/patches/probe29c_clock_split_beside.patch).

4. Not Checked
==============

The clock network item was seen to fail on a clean build only at ss and tt
and to pass at ff, so both of its faults run at ff, where the margins are
thin: the planted port buffer reads 0.310 ns and the clean tree 0.284 ns.
The testbench cannot look inside the design, so the claim that sources
within the lead never meet the history hold-off rests on the count in the
specification and on the pairing run's transmit hold-off bound (72 cycles,
1 cycle seen), not on an assertion on the hold-off itself.
