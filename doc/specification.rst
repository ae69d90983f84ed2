.. ===========================================================================
.. specification.rst  Parowan-EC block specification
.. ===========================================================================

==========================================
Parowan-EC Echo Canceller: Specification
==========================================

1. Design
=========

Parowan-EC is the echo canceller of an ADSL2+ central-office line card. One
block serves four lines in overlapped-spectrum mode, where the upstream
receiver removes the echo of the line's own downstream signal. Each line
delivers 12-bit transmit reference samples and 16-bit receive samples at
1.104 MS/s, and the block returns one 16-bit residual for each receive sample
of an enabled line.

The block runs on one core clock ``clk`` of 79.488 MHz, so one sample period
is exactly 72 core cycles. Configuration and coefficient access use a register
ring on its own clock ``ring_clk``. The process is sky130 with the
sky130_fd_sc_hd cells and eight sky130_sram_1kbyte_1rw1r_32x256_8 macros.

Samples are processed in blocks of ``N = LANES`` samples per line. The sizing
parameter ``LANES`` is 16, so ``N = 16`` and the filter has
``TAPS = 16 x LANES = 256`` taps. A line-block is the block of ``N`` samples
of one line, and one line-block is filtered in ``TAPS`` cycles by ``LANES``
multiply-accumulate lanes that each produce one output. The plan allowed
LANES from 12 to 16. The RTL's block schedules are built for a 16-sample block,
so LANES is fixed at 16 (the trial synthesis is recorded in the run records).

The main figures are given in the following table.

================================  ==========================  ============
Item                              Value                       Unit
================================  ==========================  ============
Core clock                        79.488 (12.580 ns)          MHz
Ring clock                        20 (50 ns)                  MHz
Scan shift clock, both domains    25 (40 ns)                  MHz
Lines                             4
Sample rate per line              1.104                       MS/s
Core cycles per sample period     72
Block length N                    16                          samples
Taps per line                     256
MAC lanes                         16
Correlator lanes                  4
Block period                      1,152                       cycles
Residual latency                  at most 1,100               cycles
================================  ==========================  ============

2. Function
===========

2.1 Number formats
------------------

All samples, coefficients and intermediate values are two's complement
integers. The formats are listed below.

==============================  =======  ===================================
Quantity                        Bits     Definition
==============================  =======  ===================================
Transmit sample ``x[n]``        12       ``tx_data``, signed
Receive sample ``d[n]``         16       ``rx_data``, signed
Coefficient ``w[k]``            32       stored word of tap ``k``, signed
Filter coefficient ``c[k]``     16       ``w[k][31:16]``, signed
Filter product                  28       ``c[k] * x[n - k]``
Filter accumulator ``y``        36       sum of 256 products
Residual ``e[n]``               16       see 2.2, signed
Correlator product              28       ``e[i] * x[n - k]``
Gradient ``g[k]``               32       sum of 16 correlator products
Step ``s``                      5        0 to 31, per line
==============================  =======  ===================================

``n`` counts the samples of one line from 0, separately for each line, from the
end of the last core reset. Sample ``n`` of a line is the ``n``-th transmit
beat (or receive beat) with that line's tag. ``x[n]`` is zero for ``n < 0``.
Line-block ``b`` of a line holds samples ``16b`` to ``16b + 15``.

2.2 Filter and residual
-----------------------

For line-block ``b`` of an enabled line and ``i = 0 .. 15``:

.. code-block:: text

   y[i] = sum over k = 0 .. 255 of c[k] * x[16b + i - k]
   e[16b + i] = sat16( d[16b + i] - ((y[i] + 1024) >> 11) )

``>>`` is an arithmetic shift right, so the filter output is rounded half up to
units of ``2^11``. ``sat16`` clamps to -32,768 .. 32,767. The subtraction is
exact, and only the final value is saturated. The accumulator cannot overflow,
because 256 products of at most ``2^26`` in magnitude fit in 36 bits.

The coefficients ``c[k]`` used for line-block ``b`` are those in the
coefficient store when the block starts. By the interlock of 2.4 these include
every update of earlier blocks and every ring write acknowledged with a block
number of at most ``b``.

2.3 Block-LMS update
--------------------

After line-block ``b`` of a line whose enable and adapt bits were both set at
the start of the block, the quarter ``q = b mod 4`` of that line's taps is updated. For
``k = 64q .. 64q + 63``:

.. code-block:: text

   g[k] = sum over i = 0 .. 15 of e[16b + i] * x[16b + i - k]
   r    = 2^(s-1) if s > 0, else 0
   w[k] = sat32( w[k] + ((g[k] + r) >> s) )

``e`` are the saturated residuals of the same line-block, as they leave on the
residual stream. ``s`` is the line's step at the start of the block. The sum
``g[k] + r`` is formed without overflow before the shift, and ``sat32`` clamps
to the 32-bit signed range. The sum of 16 products fits in 32 bits.

2.4 Line-block schedule
-----------------------

A line-block is ready when its 16 receive samples are in the line's receive
buffer and its newest transmit sample ``x[16b + 15]`` is in the history store.
The scheduler starts ready line-blocks one at a time in round-robin order of
the lines, beginning after the line last started. A line-block starts when the
scheduler picks it for the filter, which is as soon as it is ready and no
started line-block waits for the filter, up to about 256 cycles before its
filter begins. The filter takes 256 cycles
for a line-block, and up to 4 cycles are lost at a switch between lines.

The update of line-block ``(L, b)`` follows its filter in the correlator while
the filter serves other lines. The scheduler never starts ``(L, b + 1)`` before
the update of ``(L, b)`` has written its last tap, so every residual of
``(L, b + 1)`` sees the updated taps. Lines without adaptation skip the
update.

A disabled line takes no filter time and never stalls the other lines. Its
transmit and receive samples are accepted and counted, and its history is
written, so the pairing of transmit sample ``n`` with receive sample ``n`` is
kept. Each of its line-blocks is retired as soon as it is ready, without
filter, update or residuals, and its block number advances. Its sources keep
the same lead and lag as those of an enabled line (section 4.1).

The enable, adapt and step of a line are sampled when a line-block starts or
is retired, so a change takes effect at a line-block boundary. The block number
is reported with the acknowledge of each change (see the interface
specification, section 4).

2.5 Residual stream
-------------------

The 16 residuals of a line-block leave on the residual stream in sample order,
tagged with the line. Residual streams of different line-blocks do not
interleave, and line-blocks leave in the order in which their filter finished.
With ``res_ready`` held high the residual stream carries one word in every
cycle.

3. Throughput and Latency
=========================

3.1 Throughput
--------------

At the full sample rate a block period of 16 samples is 1,152 cycles. The
filter needs 4 x 256 = 1,024 of them, plus at most 4 cycles at each of four
line switches, 1,040 in all. The update of one line-block takes 256 cycles in
four correlator lanes (64 taps x 16 products / 4), which equals the filter's
time for a line-block, so the update keeps pace. The testbench measures the
average core cycles per sample period of all four lines, which must be at most
72.

3.2 Latency
-----------

The residual latency of a line-block is the number of ``clk`` cycles from the
transfer of its last receive sample to the transfer of its last residual, with
``res_ready`` held high. It is at most 1,100 cycles when transmit sample ``n``
of a line is transferred no later than receive sample ``n`` of that line. A
later transmit sample, which the interface allows within its lag rule, delays
the line-block by its lag. While a lagging transmit stream catches up, a
line-block can also wait for the update of the line-block before it, so its
latency counted from the later transfer of its last pair can exceed 1,100
cycles, up to 2,219. In the worst case of the table below, line-blocks
``b - 1`` and ``b`` of a line become ready together and ``b - 1`` is served
last of the four. Its update (about 310 cycles after its filter) ends after
the other lines' next line-blocks are ready, so ``b`` is served last in the
next block period, 1,152 + 1,067 = 2,219 cycles after the transfer.

The worst case has all four lines aligned. The last line served waits for the
other three. The budget is derived in the table below.

================================================  ========
Step                                              Cycles
================================================  ========
Input registers and receive buffer write          3
Wait for three other line-blocks                  768
Filter of the line-block                          256
Three line switches at 4 cycles                   12
Coefficient pipeline and accumulate               8
Residual stage                                    4
Sixteen residual transfers                        16
Total                                             1,067
================================================  ========

4. Memories
===========

Each line has one history SRAM and one coefficient SRAM, eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros in all. No instance or view of the
withdrawn sky130_sram_2kbyte_1rw1r_32x512_8 is used, and the build's set-up
stage removes it from the run-time list of memory views. Only port 0
(read/write) is used, and port 1 is tied inactive inside ``ec_sram``.

The macro captures its address and controls on the rising edge of ``clk`` and
gives read data after the falling edge. A 32-bit read register at each macro
captures the data on the next rising edge.

4.1 History store
-----------------

The history store of a line holds its last 512 transmit samples, two to a word.
Sample ``n`` sits in word ``(n >> 1) mod 256``, in bits 15:0 when ``n`` is even
and bits 31:16 when ``n`` is odd, sign-extended from 12 bits. Each transmit
sample is written alone into its half-word by the byte write mask.

A transmit sample ``n`` of line ``L`` is held off (``tx_ready`` low) while its
write would overwrite sample ``n - 512`` that line ``L`` still needs. A pass
over line-block ``b`` needs samples ``16b - 255`` to ``16b + 15``, so the write
waits while ``n > 16b + 256``, where ``b`` is the oldest line-block of ``L``
that has not finished. A line-block finishes when its update has written its
last tap, or without adaptation when its residuals are written, or when it is
retired. The same limit holds for a disabled line, so that its history is
complete when it is enabled.

The interface limits the lead of a transmit sample over the receive stream of
its line to 192 samples, so that sources that keep it never meet this
hold-off. A line holds at most 53 received samples beyond sample ``16b``: 16
of line-block ``b`` in its update, 32 in the receive buffer, and 5 in the input
register and queue. Transmit sample ``n`` is offered only after receive sample
``n - 192``, so ``n <= 16b + 244``, 12 samples inside the limit.

4.2 Coefficient store
---------------------

The coefficient store of a line holds ``w[0]`` to ``w[255]``, one tap to a
word at the tap's address. The filter reads one word every cycle and uses the
top 16 bits. The update reads and writes the full 32 bits.

4.3 Port sharing
----------------

Each macro has one main user at a time, as listed below.

==========================  ===============================  =================================
Macro                       Main user                        Other users
==========================  ===============================  =================================
History SRAM L              Filter of line L, one word       Transmit writes of line L, which
                            every two cycles                 take the free cycles
History SRAM L              Update of line L, history reads  Transmit writes of line L
Coefficient SRAM L          Filter of line L, one word       None. A ring access waits for the
                            every cycle                      end of the update.
Coefficient SRAM L          Update of line L, one read and   None. A ring access waits for the
                            one write per tap                update's last write.
==========================  ===============================  =================================

A ring read or write of line L's coefficients is granted only while line L
has no started line-block and is not in its update, and never after the clear
that follows a core reset has started and before it has finished. It takes effect
from the next line-block of line L, whose number is returned with the
acknowledge.

4.4 Clear after reset
---------------------

After ``rst_n`` the core writes zero into every word of all eight macros, which
takes 256 cycles. ``tx_ready`` and ``rx_ready`` stay low until the clear has
finished and the bridge has loaded the configuration of all four lines again,
so no pass reads uninitialised memory and line-block 0 of every line runs with
the ring's configuration. Ring coefficient commands wait for the end of the
clear.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The clocks are listed in the following table.

=============  ================================  ===================================
Clock          Functional mode                   Scan shift mode
=============  ================================  ===================================
``clk``        12.580 ns (79.488 MHz)            40 ns (25 MHz)
``ring_clk``   50 ns (20 MHz), asynchronous      40 ns (25 MHz)
=============  ================================  ===================================

Every crossing between ``ring_clk`` and ``clk`` passes ``ec_ring_bridge``. It
uses one request and acknowledge handshake through two-flop synchronizers
(``ec_sync``), and the multi-bit data are held stable while a request is
pending. The scheduler takes a coefficient command's line, tap and data into
``clk`` registers when it grants the command, so the crossing paths end at
the scheduler and the paths on to the four coefficient stores are ``clk``
paths.

Each line has its own clock gate (``ec_clock_gate``) for its receive buffer and
its residual buffer. ``test_mode`` opens every gate.

5.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-flop reset synchronizer (``ec_reset_sync``). ``test_mode`` bypasses the
synchronizers, so the ports drive the resets directly in test.

Each reset must stay low for at least 4 periods of ``clk`` and 4 periods of
``ring_clk``, which is 200 ns in functional mode. This covers the two
synchronizer stages of the own domain and the two stages that carry the reset
state to the other domain.

After a release, ``rst_n`` must stay high for at least 5 periods of
``ring_clk`` (250 ns) before it is asserted again. The ring side records the
core's release up to about 244 ns after ``rst_n`` rises (verification, section
5.2), and a core reset that starts sooner leaves ``STATUS.core_reset`` clear
until its own release.

The effect of each reset alone is given in the following table.

=================================  ===============================  ===============================
Item                               ``rst_n`` alone                  ``ring_rst_n`` alone
=================================  ===============================  ===============================
Streams                            ready and valid low, buffered    Unaffected
                                   samples and residuals discarded
Sample and block counts            Restart at 0 for every line      Unaffected
Coefficient and history stores     Cleared after release            Unaffected
                                   (256 cycles)
Core copy of the configuration     Disabled, then loaded again      Loaded again from the reset
                                   from the ring registers          ring registers (all disabled)
Ring registers                     Unaffected. STATUS.core_reset    Reset values
                                   is set
Ring frames                        Forwarded as usual               Not forwarded while in reset
Pending coefficient command        Executed after the clear, once   Completes in the core, or
                                                                    never starts. Its result is
                                                                    not recorded in the ring.
=================================  ===============================  ===============================

A coefficient command that had finished in the core before ``rst_n`` is erased
by the clear like every other coefficient, even if the ring records its
acknowledge. The ``core_reset`` bit is set when the core leaves a reset while
the ring domain is out of reset.

The first clock edges after a release behave as follows.

* The core raises ``tx_ready`` and ``rx_ready`` 256 or more cycles after
  ``rst_n`` rises, once the clear has finished and the configuration of all
  four lines has been loaded again. The first transfer is accepted in the
  first cycle in which ready is high. While ``ring_rst_n`` is held low the
  configuration cannot be loaded, so the streams stay closed. A ring reset
  that begins after the four configurations were loaded does not close them.
  The lines then run with the configuration loaded before it until the reset
  configuration, which the bridge sends after the ring reset, takes effect at
  the block number that it reports.
* The ring node ignores words sampled at the first and second rising edges of
  ``ring_clk`` after ``ring_rst_n`` rises, and accepts words from the third
  or the fourth. A release that reaches the synchronizer within its recovery
  window before an edge, or within the 6 ns that the SDC allows from the port,
  is taken one edge later, so a controller sends its first word at the
  fourth edge.
* After either reset the bridge sends the configuration of all four lines to
  the core again. A command that was pending on the other side at the reset is
  completed first, so it is carried out whole or not at all.

After a core reset the sources of both streams must restart every line at the
same sample index, discarding any sample of a pair whose other half was not
transferred. The block cannot restore a pairing that was lost outside it.

5.3 Modes
---------

The block has two modes. Their names are used by the sign-off limits.

==========  ===========================  ===================================
Mode        Port settings                Clocks
==========  ===========================  ===================================
``func``    test_mode = 0, scan_en = 0   ``clk`` 12.580 ns, ``ring_clk`` 50 ns
``shift``   test_mode = 1, scan_en = 1   both 40 ns
==========  ===========================  ===================================

There are eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. No chain
mixes ``clk`` and ``ring_clk`` flops, and none ends on the first stage of a
synchronizer. The chains are inserted after synthesis. In the RTL the scan
outputs are tied low.

6. Hierarchy and Floorplan
==========================

The block is one flat level, ``parowan_ec``, with no hardened partition,
because the filter's coefficient broadcast reaches every lane and every macro.
Synthesis keeps the module hierarchy, so that placement regions can follow the
units.

6.1 Outline
-----------

Starting utilization is the standard-cell area of the synthesized netlist over
the core area less the macros' area, and it is 48%. The core area is therefore

.. code-block:: text

   A_core = 8 x 190,713 um2 + A_cells / 0.48

at a width of 1.4 times the height. The macro outline is 479.78 x 397.50 um,
and it is placed turned a quarter turn, 397.50 um wide and 479.78 um high.

6.2 Macro rows
--------------

The macros stand in two rows of four, each row 10.88 um in from its die
edge. Coefficient SRAMs form the north row and history SRAMs the south row,
lines 0 to 3 from west to east. Within each row the macros of lines 0 and 1 face each
other across one shared channel of about 138 um, as do those of lines 2 and 3,
so that every port-0 data edge opens onto a channel and every address edge
onto the band between the rows. The outer macros stand within one routing
tile of the core's west and east edges. The gap between lines 1 and 2 takes
the rest of the width, about 12 um.

The channel width follows from the data edges. Each macro has 70 pins on its
data edge (``din0``, ``dout0``, ``wmask0``, ``clk0`` and ``addr0[0]``), so a
channel's mouth onto the band passes at least 140 nets. Vertical routing in a
mouth of width w has w/0.46 met2 tracks and w/0.92 met4 tracks, of which the
global router keeps 80% and 95%:

.. code-block:: text

   tracks(w) = 0.80 w / 0.46 + 0.95 w / 0.92 = 2.77 w per um

A 70 um channel gives about 194 tracks, less the met4 supply stripes, for the
140 data nets and every other wire that leaves the channel. A 138 um channel
gives about 382. The mouths of the channel of lines 2 and 3 also pass the
ring's wires, and they are where global routing overflowed while the router
kept 35% of met2.

6.3 Band and channels
---------------------

The band between the rows holds most of the data path, and the placer
orders it from the stream inputs on the west edge to the residual outputs on
the east edge. The channels are open to the placer, so that the band and the
channels fill to about the same density. A soft blockage keeps the placer
out of the gap, because its cells could reach the rest only through its
mouth or across the macros. At 12 um the gap is also narrower than the
shortest row that the macro halos leave room for, so it has no rows. Each macro's read register is placed within about 100 um of
wire from its data pins, because the macro's output load limit is 27.56 fF.

The rows run on beyond the macro rows to within one row of the die's north
and south edges.
These strips face the edges that carry the unused port-1 inputs of the
macros, which are tied off there, so that each tie cell and any antenna
diode on its net stand within a few rows of the pin. A soft blockage keeps
the placer's logic out of the strips, and the starting utilization and the
outline above are counted without them.

Scan chains are walked strip by strip between the macros' vertical edges, so
that no link between two flops crosses a macro.

6.4 Pins
--------

Transmit and receive streams, ``clk``, ``rst_n`` and the test inputs are on the
west edge. The residual stream and ``scan_out`` are on the east edge. The ring
ports are on the north edge, over the channel of lines 2 and 3, whose mouth
is as wide as the channel; the gap's mouth is 12 um.

6.5 Power grid
--------------

The grid uses met1 rails, met4 stripes over the standard cells and met5 straps
across the whole block. The met5 straps are the block's supply pins and
continue the chip's straps. Because the macros are turned, their met4 supply
bars run east to west, and the macro grids land met5 straps on those bars.
Signals use met1 to met4 only. The static IR drop of each rail must stay within
3% of the supply with 8 mW in each accessed SRAM.

The chip's met5 straps can continue across every copy of the block only if
the block's straps repeat at one pitch and phase. Each macro has four bars,
which lie at the following heights above its lower VGND bar.

======  ==========  =========================
Bar     Net         Height above the first
======  ==========  =========================
Lower   VGND        0
Lower   VPWR        3.40 um
Upper   VPWR        471.92 um
Upper   VGND        475.32 um
======  ==========  =========================

A grid with one strap of each net per pitch p lands on all four bars only if
p divides both 475.32 um (VGND to VGND) and 468.52 um (VPWR to VPWR). Their
largest common divisor is 0.68 um, so no such grid exists at a usable pitch.
The grid therefore holds three strap pairs in each pitch: one at the lower
bars' offsets, one at the upper bars' offsets, and one midway between the
upper pair and the next pitch's lower pair, where the strips beyond the
macro rows fall. The pitch is the distance between the two rows' lower VGND
bars (871.76 um) over 32, rounded to the 0.005 um grid, so that both rows
stand on the phase. Straps are 1.60 um wide, and the centres are counted
from the die's south edge, as in the following table.

======  ================================
Net     Strap centres, i from 0
======  ================================
VPWR    4.015 + 27.245 i, 16.66 + 27.245 i, 22.015 + 27.245 i
VGND    7.415 + 27.245 i, 13.26 + 27.245 i, 25.415 + 27.245 i
======  ================================

The north row's bars lie 0.08 um below their straps' centres, well within
the bars' 1.74 um height. The flow lays this grid when ``STRAP_GRID`` is
``pitch`` and stops if a bar has no strap of its own net above it, and the
abstract check holds the LEF's supply pins to the table.

6.6 SRAM abstract
-----------------

The flow, the views and the sign-off command read one run-time copy of the
SRAM's LEF, written by the set-up script from the kit's. It differs from the
kit's in two ways:

- Every input pin states the antenna gate area of one small gate
  (0.06 um2), since the kit's LEF states none and the router would otherwise
  leave the nets into the macro unprotected.
- The met4 obstruction in the two pin bands is the macro's own met4. The
  kit's obstruction covers met4 over the whole macro inside a 0.62 um ring,
  and along the two edges that carry the met4 signal pins it fills the
  1.04 um between the ring and the large middle obstruction with rectangles
  up to 0.6 um from each pin. The macro's GDS draws no met4 there: between
  the pin strips of those edges it has none. In the two bands (below
  y = 1.66 um and above y = 395.84 um in the macro's frame) the copy's
  obstruction is the GDS's met4 (layer 71/20, all levels of its hierarchy)
  less the pin shapes, which leaves the pin strips' continuation beyond each
  pin. Elsewhere it is the kit's. The obstruction falls from 184,842 um2 to
  184,049 um2.

The router keeps the wide-metal spacing of 0.4 um to an obstruction, which
the kit's filling made it break where a wire leaves a pin along the ring.
Because the sign-off DRC reads the SRAMs as black boxes with their pins only,
``make check-sram-drc`` runs the kit's back-end rules on the layout along
each pin edge with the SRAMs' full GDS (Own Checks in the Parowan-EC
verification plan).

7. Timing
=========

7.1 Coefficient path
--------------------

The coefficient path is pipelined as below. Edge numbers count from the edge
that launches the coefficient SRAM address, and the product reaches the
accumulator input at edge 7.

======  ===============================================  ==============================
Edge    Register                                         Placement
======  ===============================================  ==============================
0       Address register of the coefficient SRAM          at the macro's address pins
1       SRAM captures the address, data half a cycle      macro
        later
2       Read register, 32 bits                           within 100 um of the data pins
3       Four-way line select register                    band centre
4       Broadcast register, one per group of four lanes  group centre
5       Lane operand registers                           lane
6       Multiplier partial-product register              lane
7       Product register, 28 bits                        lane
======  ===============================================  ==============================

The history path uses edges 0 to 3 in the same way and then feeds the
half-word hold register of lane 0.

7.2 Budgets
-----------

The timing budgets are derived below for the slow corner (ss, 1.60 V,
100 C) with 5% on-chip variation, 10% on the typical-only SRAM views and
0.38 ns setup uncertainty.

=====================================  ============================================  ==========
Path                                   Derivation                                    Budget
=====================================  ============================================  ==========
Register to register, ``clk``          12.580 - 0.38                                 12.20 ns
SRAM data to read register             12.580 / 2 - 0.38 less the SRAM's clock to    about 5 ns
                                       data x 1.1
Receive input to first register        12.580 - 6.9 - 0.38                           5.30 ns
Transmit input to first register       12.580 - 5.0 - 0.38                           7.20 ns
Residual register to output            12.580 - 5.7 - 0.38                           6.50 ns
Ring input and output, ``ring_clk``    50 - 25 - 0.38                                24.62 ns
=====================================  ============================================  ==========

7.3 Transitions
---------------

The transition limits are set in the SDC of each mode and hold at every
corner. They are listed in the following table.

=====================================  ============================================  ==========
Pins                                   Derivation                                    Limit
=====================================  ============================================  ==========
Data nets                              One tenth of the 12.580 ns core period,       1.25 ns
                                       inside the 1.5 ns to which the cells'
                                       outputs are characterized
Clock nets, both clocks                Twice the 150 ps clock-pin slew allowed at    0.30 ns
                                       tt, which covers the slow corner
SRAM ``addr0``, ``addr1``, ``wmask0``  The default of the SRAM's own view for its    0.50 ns
                                       other inputs
=====================================  ============================================  ==========

The SRAM's view limits its address and mask inputs to 0.04 ns, which no cell
of the library reaches at the slow corner. The run-time copy of the view used
by the flow and at sign-off gives these inputs the view's 0.5 ns default
instead, so that the nets into them are held to 0.5 ns while the other data
nets may reach 1.25 ns.
