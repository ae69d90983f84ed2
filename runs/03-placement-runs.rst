.. ===========================================================================
.. 03-placement-runs.rst  Read-register fences and the placed block
.. ===========================================================================

==============================================
Runs 03 and 04: Fences, Divergence, Placement
==============================================

Both runs place the pipelined netlist (40,838 cells after synthesis, 38,202
logic cells) in the same floorplan, at 8 threads: a core of 1,887.84 x
1,351.84 um, 48.18% starting utilization, eight turned macros in two rows with
69 um channels and a 102 um gap, and eight scan chains.

Run 03 fenced the flops behind each SRAM's ``dout0`` pins into a strip of the
channel in front of the pins (review finding R10), with a target density
below the least feasible one. Global placement diverged in one region and
fell back to an early snapshot:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:   56 overflow: 0.220 HPWL: 493725276

The overlapped result left 856 cells over the macros and 91 outside the core.
Detailed placement then crashed in the fenced groups with padding set, and
with the groups removed it had not finished after 25 minutes.

Run 04 removed the fences and set the target density to 0.65, above the
uniform density of 0.62 that the placer computes. Global placement converged
in 1,297 s, and detailed placement took 16 s.

==================  =======  ========  ========  ========  ========
Stage               Cells    Util. %   Band %    WNS ns    Hold ns
==================  =======  ========  ========  ========  ========
3_1_global_place    47,180   58.72     67.56     +0.275    -0.004
3_2_stitch          47,180   58.72     67.56     +0.162    -0.004
3_3_resize          48,131   60.15     68.53     +0.186    +0.049
3_4_detail_place    48,131   60.15     68.73     +0.188    +0.049
==================  =======  ========  ========  ========  ========

Setup is at ss_100C_1v60 in functional mode with 5% OCV, 10% on the SRAMs and
0.38 ns uncertainty, with ideal clocks and placement parasitics. Hold is at
ff_n40C_1v95. The target of this stage, WNS no worse than -0.63 ns, is met.

``make check-floorplan`` passed 20 items and failed 2:

.. code-block:: text

   FAIL  band density             68.7% of the band's rows, limit 55%
   FAIL  read registers           farthest 1057 um from its data pin, limit 100

Both stay open in signoff/pending. The band needs the receive buffers, the
correlator and the ring bridge placed into the channels and the gap, and the
read registers need a fence or placement that does not diverge.
``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with
lock, placement (taps), constrained, exceptions and sdc passed.

Not run: clock tree, routing and everything after.
