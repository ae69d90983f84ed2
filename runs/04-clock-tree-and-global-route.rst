.. ===========================================================================
.. 04-clock-tree-and-global-route.rst  First clock trees and global routing
.. ===========================================================================

=======================================================
Runs 05 and 06: Clock Trees and Global-Route Overflow
=======================================================

Run 05 continues from the placed block of run 04, rebuilt with the read
registers moved beside their data pins (farthest 45 um) and 10% slew margin
in repair. It built three clock trees in turn and then routed globally. Each
tree stage took under 30 s and each repair under a minute at 6 to 8 threads.

1. Clock Tree
=============

The first tree used a buffer every 100 um on the way out of the root. Every
branch became a chain of ``clkbuf_16`` cells at about 0.27 ns each, and the
clock port itself drove 0.26 pF of wire to the root:

.. code-block:: text

     2    0.264    1.129    0.864    0.864 ^ clk (in)
     ...
    18    0.260    0.404    0.506    5.440 ^ clkbuf_5_26_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
     6    0.057    0.120    0.438    5.878 ^ clkbuf_leaf_168_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

The buffer distance was dropped, and a root buffer now sits beside each clock
pin with the long wire behind it buffered again. The builder then gave the
SRAM clock pins a tree of their own and delayed it by nine buffers to match
its own estimate of the register tree, which left the SRAMs 2.9 ns behind
the earliest flops at the slow corner and called for 668 hold buffers. The
SRAM clock pins are now taken off the clock before the tree is built and
joined to the nearest leaf of the register tree afterwards.

===========================  ==========  ==========  ==========  ==========
Tree                         Latency ns  Skew ns     Hold bufs   WNS ns
===========================  ==========  ==========  ==========  ==========
Buffer every 100 um          4.63-6.06   1.43        484         +0.138
Port buffers, macro tree     3.30-6.15   2.86        668         +0.109
SRAMs on register leaves     2.91-4.58   1.67        190         +0.109
===========================  ==========  ==========  ==========  ==========

Latency and skew are for ``clk`` at ss_100C_1v60 with placement parasitics.
The project's clock report on the third tree found two misses of the
sign-off bars, both open:

================================  ======================  ========  ======
Item                              Worst                   Bar       Result
================================  ======================  ========  ======
Port register skew, clk, ss       0.587 ns                0.500 ns  FAIL
Clock-pin slew at tt, clk         0.218 ns, 240 pins      0.150 ns  FAIL
Clock-pin slew at tt, ring_clk    0.178 ns, 132 pins      0.150 ns  FAIL
================================  ======================  ========  ======

The leaves then drove up to 20 flops over 60 um with ``clkbuf_8``. The next
tree uses ``clkbuf_16`` leaves with at most 12 flops over 40 um.

2. Global Routing
=================

Global routing on the third tree failed after its congestion iterations:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the
   congestion regions in the DRC Viewer.

The congestion report held 11,421 overflowing routing tiles, and 10,714 of
them had no capacity at all, which places them over the macro rows. The band
between the rows had none. The worst nets ran straight across the
coefficient SRAMs, for example from a read register in the first channel to
the coefficient multiplexers that the placer had put 250 um up the gap:

.. code-block:: text

   coef_path/net13037  163 overflowing tiles
       coef_path/wire13040 X   at  477.02 1175.04   (first channel)
       coef_path/_164_ A1      at  931.50 1136.96   (gap)

A count of the cells above the band showed 57,000 um2 in the gap and about
32,000 um2 in each channel, mostly of MAC lanes 9, 10 and 12, the correlator
and the coefficient path. The placer sees the straight line over a macro,
while the router must go down the channel, along the band and up again.

The fix keeps the placer out of the far part of each channel and of the gap
with soft blockages, beyond CHANNEL_OPEN from the band, and raises the
target density to 0.70 for the cells that move into the band. Detailed
placement may still use the blocked area, so the read registers and repair
buffers stay beside the macro pins.

3. Soft Blockages
=================

Three placements followed with soft blockages, each through the clock tree
and global routing at 6 threads. CHANNEL_OPEN and GAP_OPEN give how far from
the band the channels and the gap stay open to the placer.

=======  =============  ==========  ==========  ============================
Run      Open, um       Band % GP   Band % CTS  Result
=======  =============  ==========  ==========  ============================
06a      160, 160       73.4        79.7        GRT-0116 after 170 minutes,
                                                14,869 tiles
06b      260, 260       72.3        77.9        GRT-0116, 9,476 tiles
06c      100, 0         76.2        -           DPL-0036, 26 cells not
                                                legalized
=======  =============  ==========  ==========  ============================

A fourth placement, run 06d, gave each row its own openings (coefficient row:
channels 100 um, gap closed; history row: 260 um for both). It legalized
with the band at 75.4% and 146 hold buffers after the tree, and had not
finished global routing after an hour when it was stopped. Its two-row form
of the settings is not part of the flow.

In run 06b the overflow moved almost entirely into the coefficient row. The
history row, whose macros take no broadcast data, had 62 overflowing tiles.
The worst nets still ran across a coefficient SRAM, now from scheduler and
coefficient-path cells that the placer kept just below the blocked part of
the gap:

.. code-block:: text

   coef_access_data[29]  138 overflowing tiles
       scheduler/_0967_ X                    at 983.02 1115.20   (gap)
       gen_memory[0].coef_port/place5421 A   at 468.28 1112.48   (first channel)

Run 06a, with both kinds of opening at 160 um, ended worse. The placer had
moved the correlator and the residual stage into the side margins beside the
coefficient row (16,000 um2 east and 12,500 um2 west of cells), and the
worst nets were now those of the residual stage, with 290 overflowing tiles
in the east margin alone:

.. code-block:: text

   tiles 14869 overflow 19732
   macro 13308, band 556, east margin (north) 290, west margin (north) 205
   residual_stage/net11885  136 overflowing tiles

Every wire between the gap or a channel and another channel must pass
through the mouths of both onto the band. A cell that sits above a mouth
and is not tied to the macro pins there adds two such passes. The first
channel of the coefficient row carries at least the 148 nets of the data
edges of two SRAMs through a 69 um mouth, which has about 155 tracks after
the router's layer adjustments and the met4 supply stripes. Only the read
registers, whose inputs come from the pins beside them, belong above the
mouths. Run 06c kept the gap closed and the channels open for 100 um, and
the band then became too full to legalize.

The clock tree of run 06a, built again with ``-obstruction_aware``, came out
the same, with 153 hold buffers. The project's clock report at placement
parasitics put its port registers within 0.414 ns of the mean at ss (bar
0.500 ns). Twenty-five ``clk`` pins and one ``ring_clk`` pin remained
over 150 ps at tt (worst 0.253 ns). They hang directly on upper tree nets
with long wires. A shorter wire limit for the clock nets (200 um in place of
400 um) added 186 buffers, 826 hold buffers and 1.47 ns of port skew, and
was dropped.

4. Status
=========

No placement so far both legalizes and routes globally. Any region above or
below the band that the placer may fill, the side margins included, takes
cells whose wires then cross the macros. The next step is to keep every cell
but the read registers and the port-1 tie cells out of the coefficient row's
channels, gap and margins, with the band given room by a larger
displacement limit in legalization or a smaller cell area, and to lower the
layer adjustments of met2 and met4 in the mouths only.
