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
the SDC of each mode. The chip holds eight copies, one for each group of four
lines, chained on one register ring.

2. Connections
==============

The chip connects each copy as follows.

====================  ==========================================================
Port group            Connection
====================  ==========================================================
``clk``, ``rst_n``    Core clock tree of the chip and the chip's core reset. The
                      reset may be asserted at any time and released
                      asynchronously.
Streams               The AFE interface of the four lines. The sources must
                      present transmit sample n of a line no later than receive
                      sample n, and restart every line at the same index after
                      ``rst_n``.
Register ring         ``ring_out_*`` of copy k goes to ``ring_in_*`` of copy
                      k + 1, and the last copy returns to the ring controller.
                      A frame for copy k carries ``hop = k``.
``ring_clk``          20 MHz ring clock, asynchronous to ``clk``
Test                  ``test_mode`` and ``scan_en`` from the chip's test
                      controller, ``scan_in`` and ``scan_out`` to the chip's
                      scan chains
Supplies              ``VPWR`` and ``VGND`` on the met5 straps of the block,
                      which continue the chip's straps
====================  ==========================================================

3. Start-up
===========

After both resets, software enables each line through the ring. A typical
sequence is shown below.

1. Release ``ring_rst_n`` and ``rst_n``. Wait for ``tx_ready`` and
   ``rx_ready``, or read ``LINE_STATUS`` until ``core_reset`` is set, and clear
   it.
2. Load the start coefficients of each line through ``COEF_ADDR``,
   ``COEF_WDATA`` and ``COEF_CTRL``, waiting for busy to clear after each.
3. Write ``LINE_CONFIG`` of each line with enable, adapt and step.
4. Start the streams.

A change in operation takes effect at a line-block boundary. The block number
that it applies to is read from ``LINE_STATUS``.

4. Timing
=========

The port budgets of the block are those of the specification. Inputs are
registered at the port and outputs leave from registers, except ``res_ready``,
which passes one gate level. The ring ports have half a ring period (25 ns)
outside the block on each side.
