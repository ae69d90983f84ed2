.. ===========================================================================
.. interface.rst  Ports, streams, ring frames and registers
.. ===========================================================================

======================================
Parowan-EC Echo Canceller: Interface
======================================

1. Ports
========

The ports of ``parowan_ec`` are listed in the following table. Every output is
driven from a register, and every input is registered before any logic. The
one exception is ``res_ready``, which enables the residual output registers
through one gate level.

===================  =====  ======  ==========  =====  ========================================
Port                 Dir    Width   Clock       Edge   Function
===================  =====  ======  ==========  =====  ========================================
``clk``              in     1       clk         west   Core clock
``rst_n``            in     1       async       west   Core reset, active low
``tx_valid``         in     1       clk         west   Transmit sample valid
``tx_ready``         out    1       clk         west   Transmit sample accepted
``tx_line``          in     2       clk         west   Line of the transmit sample
``tx_data``          in     12      clk         west   Transmit sample, signed
``rx_valid``         in     1       clk         west   Receive sample valid
``rx_ready``         out    1       clk         west   Receive sample accepted
``rx_line``          in     2       clk         west   Line of the receive sample
``rx_data``          in     16      clk         west   Receive sample, signed
``res_valid``        out    1       clk         east   Residual valid
``res_ready``        in     1       clk         east   Residual accepted
``res_line``         out    2       clk         east   Line of the residual
``res_data``         out    16      clk         east   Residual, signed
``ring_clk``         in     1       ring_clk    north  Ring clock
``ring_rst_n``       in     1       async       north  Ring reset, active low
``ring_in_valid``    in     1       ring_clk    north  Ring input word valid
``ring_in_start``    in     1       ring_clk    north  First word of a frame
``ring_in_data``     in     16      ring_clk    north  Ring input word
``ring_out_valid``   out    1       ring_clk    north  Ring output word valid
``ring_out_start``   out    1       ring_clk    north  First word of a frame
``ring_out_data``    out    16      ring_clk    north  Ring output word
``test_mode``        in     1       static      west   Test mode: opens clock gates, bypasses
                                                       reset synchronizers
``scan_en``          in     1       static      west   Scan shift enable
``scan_in``          in     8       clk or      west   Scan chain inputs
                                    ring_clk
``scan_out``         out    8       clk or      east   Scan chain outputs, tied low in the RTL
                                    ring_clk
===================  =====  ======  ==========  =====  ========================================

2. Streams
==========

The transmit, receive and residual streams use valid and ready. A word is
transferred at a rising edge of ``clk`` at which both are high. A source may
raise valid at any time and must hold its word until it is transferred.
``tx_ready`` and ``rx_ready`` may fall in any cycle, including one in which
valid is high, and do not depend on valid in the same cycle.

Sample ``n`` of line ``L`` is the ``n``-th transmit word (or receive word) with
line tag ``L`` since the end of the last core reset, counted from 0. The two
streams of a line are paired by that index, and the sources keep two rules for
every line, enabled or disabled:

* Lead: transmit sample ``n`` is offered (``tx_valid`` high with it) only once
  receive sample ``n - 192`` has been transferred.
* Lag: receive sample ``n`` is offered only once transmit sample ``n - 16`` has
  been transferred.

Transmit sample ``n`` should be transferred no later than receive sample ``n``,
which the latency of specification section 3.2 assumes. A later one is allowed
within the lag and delays the residuals (specification, section 3.2). An
earlier one costs nothing within the lead. With sources that keep both rules, ``tx_ready`` never holds a
sample off for its history, the block takes every offered word within a
bounded time while ``res_ready`` is not held low, and a source may wait for
any transfer of the other stream that the rules allow it to wait for.

``tx_ready`` falls when the input queue is full, which it is only while the
word at its head waits for a free cycle of its line's history store. It also
falls when the transmit word at the head of the queue would overwrite history
that its line still needs (specification, section 4.1), which happens only to
a source beyond the lead. ``rx_ready`` falls when the receive buffer of the
line at the head of the queue is full, or when the queue is full. Because the
streams are shared, a line that is held off holds off the other three lines of
that stream. A source beyond the lead can therefore stop both streams for
good, if its receive source waits for a transmit sample of another line that
is queued behind the held word.

``res_valid`` rises with the first residual of a line-block and stays high
until its 16 residuals have been transferred. Residuals leave in sample order
with ``res_line`` set to the line. With ``res_ready`` held high one residual is
transferred in every cycle.

During ``rst_n`` and the clear that follows it, ``tx_ready``, ``rx_ready`` and
``res_valid`` are low.

3. Register Ring
================

3.1 Frames
----------

The register ring is a unidirectional chain through the eight blocks of the
chip. A frame is three 16-bit words, marked by ``ring_in_start`` on the first.
The words of a frame are sent in consecutive cycles of ``ring_clk`` with
``ring_in_valid`` high. Invalid cycles may separate frames.

The frame layout is given in the following table.

=======  ========  ================================================================
Word     Bits      Field
=======  ========  ================================================================
0        15:12     ``hop``: blocks to pass before the addressed one
0        11:10     ``cmd``: 0 read, 1 write, 2 answered, 3 reserved
0        9:8       ``line``: line of a per-line register
0        7:0       ``addr``: register address
1        15:0      ``data[31:16]``
2        15:0      ``data[15:0]``
=======  ========  ================================================================

A word sampled at rising edge ``t`` of ``ring_clk`` is driven on the ring
outputs from rising edge ``t + 2``, with its valid and start bits, so the next
block samples it at edge ``t + 3``. While ``ring_out_valid`` is low,
``ring_out_start`` and ``ring_out_data`` carry no meaning. The block subtracts one
from ``hop`` (modulo 16) in every frame that it forwards. A frame that arrives
with ``hop = 0`` and ``cmd`` read or write is addressed to this block. The block
carries out the access, and forwards the frame with ``cmd = 2``. A read
replaces both data words with the register's value. A write forwards the data
unchanged. Frames with ``cmd`` 2 or 3, and frames not addressed to the block,
pass unchanged apart from ``hop``.

A frame whose ``ring_in_start`` word is missing, or which has fewer than three
valid words, is not carried out. Its words are still forwarded with their valid
and start bits, and an addressed first word leaves with ``hop`` decremented and
``cmd = 2`` because it is sent before the frame is known to be short.

3.2 Registers
-------------

The registers are listed in the following table. Reads are answered from
ring-domain registers in the frame itself. Per-line registers take the line
from the frame's ``line`` field. Other addresses read as zero, and writes to
them are ignored. Bits that the table does not list read as zero.

======  ===============  ======  =====  ==========================================================
Addr    Name             Access  Reset  Bits
======  ===============  ======  =====  ==========================================================
0x00    ``LINE_CONFIG``  RW      0      [0] enable, [1] adapt, [6:2] step (per line)
0x01    ``COEF_ADDR``    RW      0      [7:0] tap, [9:8] line
0x02    ``COEF_WDATA``   RW      0      [31:0] coefficient to write
0x03    ``COEF_CTRL``    RW      0      Write: [0] start a coefficient write, [1] start a read.
                                        Read: [0] busy
0x04    ``COEF_RDATA``   RO      0      [31:0] coefficient returned by the last read
0x05    ``LINE_STATUS``  RO/W1C  0      [15:0] block number at which the line's last change
                                        took effect, [16] change pending (per line);
                                        [31] core_reset, sticky, write 1 to clear
======  ===============  ======  =====  ==========================================================

A write to ``LINE_CONFIG`` sets the ring register at once and marks a change of
that line as pending. A write to ``COEF_CTRL`` with busy clear starts one
coefficient command, with the tap, line and data held from ``COEF_ADDR`` and
``COEF_WDATA``. Bit 0 wins when both bits are set. A write to ``COEF_CTRL``
while busy is ignored. A write of ``COEF_ADDR`` or ``COEF_WDATA`` while busy
changes the register but not the command in progress.

``core_reset`` is set when the core leaves a reset. It is cleared by a write
with bit 31 set, at any line, and by ``ring_rst_n``.

4. Commands Between the Clocks
==============================

4.1 Transport
-------------

``ec_ring_bridge`` carries one command at a time from the ring domain to the
core: the configuration of one line, or one coefficient read or write. The
pending configuration changes and the coefficient command are sent in any
order. The core answers each command with an acknowledge that carries the
block number ``B`` at which it takes effect and, for a read, the coefficient.
``LINE_STATUS`` of the line then takes ``B`` and clears the pending bit, unless
another change of that line is already waiting. Every acknowledge updates the
block number, including those of coefficient commands and of the configuration
that the bridge sends again after a reset. Only a write to ``LINE_CONFIG`` sets
the pending bit. ``COEF_CTRL`` busy clears and
``COEF_RDATA`` takes the read value with the acknowledge.

4.2 Effect of a configuration change
------------------------------------

The core accepts a configuration command at once. It applies the new enable,
adapt and step when the next line-block of the line starts or is retired, and
returns that line-block's number ``B``. Every residual of line-blocks ``B`` and
later follows the new setting, and so does the update after line-block ``B``.
When several changes of one line arrive before its next line-block, the last
one counts, and all report the same ``B``.

4.3 Effect of a coefficient command
-----------------------------------

The core carries out a coefficient command on the coefficient SRAM of the line
only while the line has no started line-block and is not in its update, and
returns the number ``B`` of the line's next line-block. A write is used by
line-block ``B`` and later. A read returns the word that line-block ``B`` will
use.

While the line is busy the command waits. At full rate the wait is at most
about 800 ``clk`` cycles: up to about 260 cycles from the start of the line's
line-block to its filter (specification, section 2.4), 256 for the filter, the
coefficient pipeline, and 256 for the update. Above the full rate the wait has
no bound. When the line's next line-block is ready in the cycle in which its
update ends, that line-block starts and wins over the command, so a line fed
faster than the full rate keeps the command waiting until its input slows.

4.4 Requests on one resource
----------------------------

Where requests can meet on one address or resource, the outcome is as follows.

=================================================  ===============================================================
Requests                                           Outcome
=================================================  ===============================================================
Ring access and update on coefficient SRAM L       The ring access waits until the update has written its last
                                                   tap. It is never placed between the update's read and write
                                                   of a tap.
Ring access and line-block start on coefficient    The ring access is granted only before the next line-block
SRAM L                                             starts. Grant and line-block start are decided in the same
                                                   cycle, with the line-block first.
Transmit write and filter or update read on        Reads have priority. The write takes a free cycle of the
history SRAM L                                     port. A read never returns a sample newer than the one the
                                                   pass needs, because samples are written in order to fresh
                                                   half-words (specification, section 4.1).
Configuration change and line-block start          The change applies to the line-block that starts first after
                                                   the core has accepted it. Its number is returned.
Core reset and a pending coefficient command       The command is carried out after the clear and acknowledged.
Ring reset and a pending coefficient command       The core completes the command if it has started it. The ring
                                                   side raises no new request until the core's busy level and
                                                   the acknowledge are both low, then sends the configuration.
Two configuration writes of one line               The later one counts. Both report the same block number if
                                                   they meet before one line-block starts.
Coefficient write and an earlier write of the      Carried out in order, one command at a time.
same tap
Scan shift and functional traffic                  Not defined. The mode is static.
=================================================  ===============================================================

5. Test Ports
=============

``test_mode`` and ``scan_en`` are static in each mode (section 5.3 of the
specification). With ``test_mode`` high every clock gate is open and each
reset port drives its domain directly. ``scan_in`` and ``scan_out`` connect to
the eight scan chains inserted after synthesis. Chains 0 to 6 hold ``clk``
flops and chain 7 holds the ``ring_clk`` flops.
