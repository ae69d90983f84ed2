.. ===========================================================================
.. 01-synthesis-settings.rst  First synthesis, cell count and LANES
.. ===========================================================================

==========================================
Run 01: First Synthesis and Lane Count
==========================================

The full-size RTL (LANES = 16, 256 taps, eight SRAMs) was synthesized with
three settings of the ORFS synthesis script, on the RTL of commit 420fa52.
The counts below are the design hierarchy's
instance totals from ``synth_stat.txt``, macros included. The slack is a
synthesis-level report at ss_100C_1v60 with ideal clocks, unsized cells and
no wires, so it is pessimistic for fanout and optimistic for wire load.

=======  ==========================================  ========  ==============  ==========
Run      Settings                                    Cells     Std-cell area   Worst path
=======  ==========================================  ========  ==============  ==========
01a      ABC_AREA = 1, -noabc, no adder map          87,868    576,000 um2     not timed
01b      stock adder map, ABC default script         39,631    488,000 um2     -4.61 ns
01c      as 01b with -booth                          43,095    494,000 um2     -6.02 ns
=======  ==========================================  ========  ==============  ==========

Run 01a maps every adder into two-input gates for delay, which more than
doubles the cell count. Run 01b stays near the specification's estimate of
39,000 cells, but its multipliers become array multipliers with rippling
carry chains:

.. code-block:: text

   gen_lane[3].mac_lane/coef_operand[1] -> ... 8 x fa_1 COUT ... -> partial_high[21]/D
   16.56 data arrival time, 11.95 required, -4.61 slack

Run 01c builds Booth multipliers for the lanes, but the correlator's
half-products and the residual stage still miss by up to 6 ns:

.. code-block:: text

   correlator/gen_lane[2].partial_high[21]/D    -6.02
   gen_lane[15].mac_lane (24 endpoints)         -4.13
   residual_stage (960 endpoints)               -3.85
   gen_memory[*].coef_port/write_data[31]/D     -0.52
   scheduler/core_done_block[12]/D              -0.49

Decision. LANES stays at 16. With the chosen settings (01c) a 16-lane lane
costs about 1,470 cells, so LANES = 12 would give about 37,000 cells, nearer
the specification's 39,000 than the 43,000 of LANES = 16. A trial of the RTL
with LANES = 12 (testbench taking the block length from the vector sets,
12-lane vectors from the model) failed every run: the residual stage, the
stream input's block count, the receive buffer's addressing, the scheduler's
history base and pass length, and the correlator's update schedule all assume
a 16-sample block. The first four were patched in a scratch copy, after which
the latency runs passed at 798 cycles, but the correlator's schedule needs a
redesign for other block lengths. LANES is therefore fixed at 16, and the
count stands about 10% above the estimate.

Synthesis keeps the stock adder map with ``-booth``, and the long paths are
fixed in the RTL: a carry-save partial-product stage in each lane, as the
plan's stage table intends, and extra stages in the correlator and the
residual stage. Run 01a's setting is not used, because it doubles the cells
to buy slack that pipelining gives at 12.58 ns.

Not checked: placement timing of 01b and 01c. Run 01a went on to placement
(run 02).
