.. ===========================================================================
.. integration.rst  Notes for chip integration
.. ===========================================================================

========================================
Parowan-EC Echo Canceller: Integration
========================================

1. Block
========

Parowan-EC is delivered as one hard block, ``parowan_ec``, with its GDS, LEF
abstract, Liberty timing models for each corner, the final netlist, SPEF and
the functional SDC. The chip holds eight copies, one for each group of four
lines, chained on one register ring. Measured figures name their run in the
Parowan-EC Run Table. The views described here are those of run 32, the
release run of release 1.2, a complete build from a clean checkout.

2. Outline and Pins
===================

The die of run 32 is 1,910.38 x 1,373.60 um. The macro rows and the band
between them span 1,890.14 x 1,351.84 um from (10.12, 10.88) um, with
48.17% starting utilization, and the rows run on beyond the macro rows into
strips 8.16 um high along the north and south die edges. Those strips take
only the tie cells of the SRAMs' unused port-1 inputs, antenna diodes and
repair buffers. The SRAMs stand turned (397.50 um wide, 479.78 um high) in
two rows, the coefficient SRAMs from y = 882.79 um to 1,362.57 um and the
history SRAMs from y = 11.03 um to 490.81 um. Their west edges and
orientations are given below (run 32 floorplan log). Each data edge stands
0.345 um back from a routing-tile boundary, so that the router's met4 access
points fall inside the pins, and each row stands 0.15 um back from its
strip, so that the centres of the data pins lie on met3 tracks.

====  ============  ============  =================
Line  West edge     North row     South row
====  ============  ============  =================
0     16.155 um     R90           MYR90
1     552.345 um    MXR90         R270
2     961.455 um    R90           MYR90
3     1,497.645 um  MXR90         R270
====  ============  ============  =================

This leaves 138.0 um channels between lines 0 and 1 and between lines 2 and
3, and an 11.6 um gap between lines 1 and 2. The pins stand on three edges,
as listed in the following table (pin centres of the run 32 abstract).

=======  ============================================  =======  ====  =========================
Edge     Ports                                         Layer    Pins  Span of the pin centres
=======  ============================================  =======  ====  =========================
West     ``clk``, ``rst_n``, ``tx_*``, ``rx_*``,       met3     48    y = 661.30 to 872.10 um
         ``test_mode``, ``scan_en``, ``scan_in``
East     ``res_*``, ``scan_out``                       met3     28    y = 668.10 to 704.82 um
North    ``ring_*``                                    met2     38    x = 1,359.99 to 1,394.03 um
=======  ============================================  =======  ====  =========================

The north pins stand over the channel of lines 2 and 3, and the south edge
has no pins. Signals are routed on met1 to met4 and the supplies on met5.
The abstract obstructs li1 and met1 to met4 over the whole outline, die
margins included, so the chip places no cell and no wire on those layers
over the block. Met5 over the block holds the supply straps and nothing
else, and the abstract has no met5 obstruction between them.

3. Power Grid
=============

The block's supply pins are its met5 straps, which run east to west across
the full die width and end on the west and east edges, where the chip's
met5 straps join them. Every strap is 1.60 um wide. A VPWR and VGND pair is
laid on each macro supply bar, one pair along the middle of each strip
beyond the macro rows, and ordinary pairs at a pitch of 27.20 um, VGND and
VPWR 13.60 um apart, fill the three spans between the bars. Each span is
centred on its own, so the straps are not on one grid across the block, and
the chip's straps must meet them at the heights in the following table
(centres in um on the power grid of run 20, i from 0 to the pair count less
one, 54 full-width straps of each net).

====================  ============  ==================  ==================
Group                 Pairs         VGND centres        VPWR centres
====================  ============  ==================  ==================
South strip           1             6.24                3.04
South row, lower bar  1             13.26               16.66
South span            17            26.52 + 27.20 i     40.12 + 27.20 i
South row, upper bar  1             488.58              485.18
Band span             14            503.20 + 27.20 i    516.80 + 27.20 i
North row, lower bar  1             885.02              888.42
North span            17            898.28 + 27.20 i    911.88 + 27.20 i
North row, upper bar  1             1,360.34            1,356.94
North strip           1             1,368.96            1,365.76
====================  ============  ==================  ==================

With ``STRAP_GRID`` set to ``pitch`` the flow lays the straps instead at a
pitch of 27.245 um counted from the die's south edge, three VPWR and three
VGND in each pitch, so a chip grid of that pitch and phase continues
straight across every copy of the block that stands on a multiple of the
pitch. One pair of each pitch lies on the macros' lower supply bars, one on
their upper bars and one in the strips beyond the macro rows (power grid in
the Parowan-EC specification). The centres are given in the following table
(i from 0 up to the die's north edge, 151 full-width straps of each net).

======  ==================================================
Net     Strap centres in um
======  ==================================================
VPWR    4.015 + 27.245 i, 16.66 + 27.245 i, 22.015 + 27.245 i
VGND    7.415 + 27.245 i, 13.26 + 27.245 i, 25.415 + 27.245 i
======  ==================================================

The static IR drop of run 32, on the spans grid, is 0.0118% of the supply (at most 0.213 mV on
either rail), a block-only figure. The sign-off command's IR check holds every met5 pin
shape of each net at the ideal supply, its default when no feed points are
given, and the project gives it no bump or pad sources. Each strap is a pin
over its whole length, so the figure covers only the drop below met5. The
drop from the bumps to the straps and along them is left to the chip's own
analysis.

4. Clocks and Resets
====================

The block has two clocks, listed in the following table with their mode
settings.

=============  ========================  ================  =====
Clock          Functional mode           Scan shift mode   Pin
=============  ========================  ================  =====
``clk``        79.488 MHz (12.580 ns)    25 MHz (40 ns)    west
``ring_clk``   20 MHz (50 ns)            25 MHz (40 ns)    north
=============  ========================  ================  =====

The two clocks are asynchronous and may come from unrelated sources. Every
crossing between them passes the ring bridge (``ec_ring_bridge``), a
request and acknowledge handshake through two-flop synchronizers, and the
handed-off SDC bounds the crossing paths inside the block to 6 ns without
a hold check.

``rst_n`` and ``ring_rst_n`` are active low. They may be asserted at any
time and released asynchronously, because each passes a two-flop reset
synchronizer in its own domain. Each reset must stay low for at least 4
periods of ``clk`` and 4 of ``ring_clk``, which is 200 ns in functional
mode, and ``rst_n`` must stay high for at least 250 ns before it is asserted
again (the specification, section 5.2). A copy whose ``ring_rst_n`` is low
forwards no frames, so the whole ring stops until it is released. The copy
accepts ring words from the third or the fourth ``ring_clk`` edge after the
release, so the controller sends its first word at the fourth.

After both resets, software enables each line through the ring. A typical
sequence is shown below.

1. Release ``ring_rst_n`` and ``rst_n``, and wait for ``tx_ready`` and
   ``rx_ready``. ``core_reset`` is no sign of this start, because it is set
   only when ``rst_n`` rises after the ring is out of reset.
2. Load the start coefficients of each line through ``COEF_ADDR``,
   ``COEF_WDATA`` and ``COEF_CTRL``, waiting for busy to clear after each.
3. Write ``LINE_CONFIG`` of each line with enable, adapt and step.
4. Start the streams.

The streams of a line are paired by sample index. Transmit sample n should
be transferred no later than receive sample n, which the latency of the
specification (section 3.2) assumes. A later one is allowed within a lag of
16 samples and delays the residuals, and an earlier one costs nothing within
a lead of 192 samples (interface, section 2). These limits hold for
enabled and disabled lines, and with them no pair of sources stops the
streams. After every ``rst_n`` both sources must restart every line at the
same sample index and drop any sample of a pair whose other half was not
transferred, because the block cannot restore a pairing that was lost
outside it.

5. Register Ring
================

The ring is a unidirectional chain of the eight copies. ``ring_out_*`` of
copy k goes to ``ring_in_*`` of copy k + 1, and copy 7 returns to the ring
controller, which drives copy 0. A frame is three 16-bit words in
consecutive ``ring_clk`` cycles, the first marked by ``ring_in_start``, and
its first word carries ``hop`` in bits 15:12 (the interface specification,
section 3.1, gives the layout). Every copy subtracts one from ``hop``
(modulo 16) in each frame that it forwards and answers a read or write
frame that reaches it with ``hop = 0``. Such a frame for copy k therefore
leaves the controller with ``hop = k`` and returns with ``hop = k + 8`` and
``cmd = 2``. Each copy delays a word by three ``ring_clk`` cycles, so the
controller can sample a word 24 cycles after copy 0 has sampled it.

6. Scan
=======

The block holds eight scan chains, stitched after global placement. Chain
i runs from ``scan_in[i]`` to ``scan_out[i]``, and the eight hold all 8,849
flops. Their lengths in the stitch stage log of run 32 are listed below.

=====  ============  =======
Chain  Clock         Flops
=====  ============  =======
0      ``clk``       1,214
1      ``clk``       1,214
2      ``clk``       1,214
3      ``clk``       1,213
4      ``clk``       1,214
5      ``clk``       1,215
6      ``clk``       1,214
7      ``ring_clk``  351
=====  ============  =======

In shift mode ``test_mode`` and ``scan_en`` are held high, which opens every
clock gate, and both clocks run at 40 ns with no phase relation between
them. ``rst_n`` and ``ring_rst_n`` are held high, because ``test_mode`` hands
each reset port straight to its flops. The shift constraints allow 12 ns
outside the block on ``scan_in`` and ``scan_out``. The block defines no
capture mode, so a cycle with ``test_mode`` high and ``scan_en`` low is
timed in neither of its modes. ``scan_out`` is tied low in the RTL, so a
chip simulation of the chains needs the final netlist.

7. Power
========

The power of run 32 is 132.6 mW, the sign-off command's figure for the
final netlist with extracted parasitics in functional mode at tt_025C_1v80.
Its activity is that of the testbench run ``test=workload`` (four lines at
full rate with adaptation, 36 line-blocks each, ``clk`` at 12.580 ns and
``ring_clk`` at 50 ns), averaged over the whole run. The run is simulated on
the final netlist without cell delays, so glitches are not counted. Each
SRAM is given 8 mW on top of its Liberty view, as in the specification's IR
condition, so the SRAM share is an estimate.

8. Timing
=========

Inputs are registered at the port and outputs leave from registers, except
``res_ready``, which passes one gate level. The time left outside the block
for each port group is the specification's (section 7.2), and the ring ports
have half a ring period (25 ns) outside the block on each side. The
following table is generated from the views of run 32 and gives each port
group's figure in the hand-off Liberty models beside its budget.

.. include:: integration_timing.rst

9. Hand-off Views
=================

``make views`` writes the views of the routed block into
``build/parowan_ec/views/``. Each Liberty model is written in a session that loads only its own
corner, from the functional SDC without its driving cell, so that no arc
carries the port driver's delay and the fast model keeps the fast
clock-to-output times. The views are listed in the following table.

=========================  ====================================================
File                       Content
=========================  ====================================================
``parowan_ec.gds``         Layout with the cells' and SRAMs' GDS, from the flow
``parowan_ec.lef``         Abstract with the pins on met2 and met3,
                           obstructions over the outline on met1 to met4 and
                           the VPWR and VGND straps on met5
``parowan_ec.v``           Netlist without fill, tap, decap and diode cells
``parowan_ec_ss.spef``     Parasitics extracted with the PDK's maximum RC rules
                           and the cut resistances of its technology LEF
``parowan_ec_tt.spef``     Parasitics with the nominal rules and the same cuts
``parowan_ec_ff.spef``     Parasitics with the minimum RC rules and the same
                           cuts
``parowan_ec_ss.lib``      Timing model at ss_100C_1v60
``parowan_ec_tt.lib``      Timing model at tt_025C_1v80
``parowan_ec_ff.lib``      Timing model at ff_n40C_1v95
``parowan_ec.sdc``         Functional-mode constraints as read on the block
=========================  ====================================================

The SRAM has a typical Liberty view only, which stands in at every corner, so
the SRAM arcs in the slow and fast models are estimates. The models give the
supply pins as plain inputs and no output pin capacitance.

10. Sign-off Status
===================

The sign-off command printed SIGNOFF PASS for the layout of run 32, whose
views these notes describe, both in a full ``make signoff`` run and with
``--release``. Every pin of both clock trees meets the SDC's clock-path
limit of 0.30 ns at every corner (0.274 ns in ``clk`` and 0.195 ns in
``ring_clk`` at ss, verification section 4.11). The run is described in
the Releases section of the Parowan-EC overview.
