.. ===========================================================================
.. 15-run27.rst  Release run of release 1.1
.. ===========================================================================

=========================================
Run 27: the Release Run of Release 1.1
=========================================

Run 27 builds release 1.1 as a new user would. A clean clone of commit
163200a was made in a folder of its own, with the locked limits beside it
as CI has them and no build folder, and ``make signoff`` was typed with the
Makefile's own settings (8 flow threads, 8 jobs). The layout, RTL,
constraints and flow of 163200a are those of commit 256909a, which runs 25
and 26 signed off. Probes of the next job ran beside it at 3 to 6 threads.

1. Result
=========

``make signoff`` ran without interruption from 01:42 to 04:28 (2 h 46 min)
and ended as follows.

.. code-block:: text

   PASS signoff (1377 s)
       | SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

   13 passed, 0 failed

``signoff run signoff/parowan_ec.toml --release`` on the same build, with
its own output folder, ran from 04:36 to 05:00 and printed

.. code-block:: text

   signoff 1.6d: parowan_ec (block, sky130hd); logs in build/signoff/release
   ...
   SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

The final netlist and DEF equal run 26's (paths aside), and every figure
that the sign-off command records equals runs 25 and 26:

.. code-block:: text

   figures: bench_sample_cycles=72 bench_residual_latency_cycles=1061 synth_cells=40830
   die_area_um2=2.6209e+06 core_area_um2=2.5931e+06 cell_area_um2=6.1995e+05
   wire_length_um=2.5152e+06 power_mw=130.79 period_ns=12.58 setup_slack_ns=0.053136
   hold_slack_ns=0.069609 timed_endpoints=45137 exceptions=16 excepted_endpoints=2426
   max_delays_ns=26

The ECO stage ended with the same lines as in run 25:

.. code-block:: text

   eco: round_6, 0 slew and capacitance violators, setup 0.053 ns at ss, hold 0.070 ns at ff
   eco: after, 0 slew and capacitance violators, setup 0.053 ns at ss, hold 0.070 ns at ff

The static IR drop is 0.0096% on VPWR (0.173 mV) and 0.009% on VGND
(0.162 mV), and the power 130.8 mW at tt on the workload run. ``make
integration-timing`` on the build wrote the port-timing table of the
integration notes again, identical to the committed one. The views check
passed (``make views``, 232 s). The layout picture of the build,
runs/pictures/run27_units.png, is identical to run 25's.

2. Stage Times
==============

The stage times are listed in the following table, in seconds at 8 threads.

=====================  ========  =====================  ========
Stage                  Time      Stage                  Time
=====================  ========  =====================  ========
Synthesis              98        Clock tree             30
Floorplan to scan      26        Clock-tree repair      47
Global placement       757       Global route           1,328
Scan stitch            47        Detailed route         2,327
Resize                 213       ECO stage              2,970
Detailed placement     14        Final                  63
=====================  ========  =====================  ========

The ``gds`` step took 7,932 s, the views 232 s, the scan-shift check 130 s,
the clock report 174 s and the sign-off command 1,377 s, of which DRC took
1,063 s and LVS 685 s.

3. Not Checked
==============

The SRAMs are black boxes in the sign-off DRC and LVS; ``make
check-sram-drc`` checked their pin edges with their GDS (0 markers inside
the windows). The DRC's density rules were not checked. The margin of
+0.053 ns on the ring_clk to clk crossing and the detoured routes under it
are unchanged, and the next job takes them up.
