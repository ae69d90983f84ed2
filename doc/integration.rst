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

5. Hand-off Views
=================

``make views`` writes the views of the routed block into
``build/parowan_ec/views/``. Each Liberty model is written in a session that
loads only its own corner, from the functional SDC without its driving cell,
so that no arc carries the port driver's delay and the fast model keeps the
fast clock-to-output times. The views are listed in the following table.

=========================  ====================================================
File                       Content
=========================  ====================================================
``parowan_ec.gds``         Layout with the cells' and SRAMs' GDS, from the flow
``parowan_ec.lef``         Abstract with pins and obstructions on met1 to met4
                           and the VPWR and VGND straps on met5
``parowan_ec.v``           Netlist without fill, tap, decap and diode cells
``parowan_ec_ss.spef``     Parasitics extracted with the PDK's maximum RC rules
``parowan_ec_tt.spef``     Parasitics with the nominal rules
``parowan_ec_ff.spef``     Parasitics with the minimum RC rules
``parowan_ec_ss.lib``      Timing model at ss_100C_1v60
``parowan_ec_tt.lib``      Timing model at tt_025C_1v80
``parowan_ec_ff.lib``      Timing model at ff_n40C_1v95
``parowan_ec.sdc``         Functional-mode constraints as read on the block
=========================  ====================================================

The SRAM has a typical Liberty view only, which stands in at every corner, so
the SRAM arcs in the slow and fast models are estimates. The models give the
supply pins as plain inputs and no output pin capacitance.
