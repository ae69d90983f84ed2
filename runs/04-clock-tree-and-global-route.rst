.. ===========================================================================
.. 04-clock-tree-and-global-route.rst  First clock trees and global routing
.. ===========================================================================

==================================================
Run 05: Clock Tree Trials and Global-Route Overflow
==================================================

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
