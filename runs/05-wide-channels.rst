.. ===========================================================================
.. 05-wide-channels.rst  Wide channels, fences and tree leaves
.. ===========================================================================

======================================================
Runs 07 to 12: Wide Channels, Fences and Tree Leaves
======================================================

Run 07 changes the floorplan after the global-route failures of runs 05 and
06 (review findings F1 to F3). The outer macros now stand within one routing
tile of the core's west and east edges, the channels are 124.2 um wide and
the gap 39.9 um. Every run below is on the RTL of commit e20ccf6, at 7 or 8
threads, with the core of 1,887.84 x 1,351.84 um and 48.18% starting
utilization of the earlier runs.

1. Floorplan
============

The floorplan stage printed:

.. code-block:: text

   floorplan: channels 124.2 um, gap 39.9 um, margins 6.38 and 3.16 um

The margins lie inside the 5 um macro halo plus the 14 um minimum row, so
they hold no rows. The first placement (run 07a, target density 0.70) took
the gap's rows away and put a hard blockage over the gap. Global placement
left the band at 72.2% and the channels at 40 to 48%, and detailed
placement then failed on 38 port buffers of the ring pins, which the port
buffering had put at the pins above the gap:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 38 instances:
   [INFO DPL-0035]  wire13313
   [INFO DPL-0035]  input12372

2. Even Density
===============

Run 07b set the target density to 0.62, just above the 58.7% average
utilization at global placement, and kept the gap's rows under a soft
blockage. The channels then filled almost as densely as the band:

==========================  ==========  ==========
Region                      07a GP %    07b GP %
==========================  ==========  ==========
Band                        72.2        67.6
Channel, lines 0-1, north   47.9        70.3
Channel, lines 0-1, south   43.2        62.6
Channel, lines 2-3, north   45.5        60.1
Channel, lines 2-3, south   40.1        59.4
==========================  ==========  ==========

Densities count every cell over the rows of each region. Detailed placement
of run 07b passed with the band at 67.25% and +0.063 ns of setup slack. A
global-route probe on that database (30 congestion iterations, congestion
allowed) still left 7,765 overflowing tiles, almost all over the macros:

.. code-block:: text

   met1   133948   95366   71.20%   4060
   met2   178512  135313   75.80%   3209
   met3   189834  108140   56.97%    484
   met4   120091   40771   33.95%    347

A count of the nets whose pins lie in two different columns above or below
the band, so that their wires must go down one mouth and up another, put
the extra wire on four units:

===============  ==============  =====
Unit             Extra wire, mm  Nets
===============  ==============  =====
coef_path        48.2            109
history_path     39.7            76
scheduler        17.6            58
ring_node        17.5            19
===============  ==============  =====

The placer had put the coefficient line selects at the top of the channel of
lines 2 and 3 and the ring node at the same height, 430 um from the ring
pins across a macro. These four units take words from all four lines, so a
fence now holds them at the centre of the band, below the gap, during global
placement.

3. Fence and Gap
================

The placer counted the gap's soft blockages against the fence region as
fixed area (38,534 um2 whatever the fence's size), which made the fence
128% full:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        38534.458 um^2
   [ERROR GPL-0301] Utilization 128.182 % exceeds 100%.

The gap therefore keeps no rows and no blockage. The ring port buffers are
moved into the band below their pins, the ``ring_clk`` root buffer is put
there too, and every legalization may move a cell up to 500 um, so that a
repair buffer left in the gap reaches the band.

Run 07c placed the block with the centre fence (848.9 to 1,062.4 um, 2,863
cells). The fenced units then had no wire across the macros, and detailed
placement passed with the band at 67.56% and +0.053 ns of setup slack. The
same global-route probe was worse, not better:

.. code-block:: text

   met1   136021  103762   76.28%   8169
   met2   179068  149321   83.39%   7370
   met3   190163  115098   60.53%   1264
   met4   120095   52107   43.39%    756
   tiles 14150 overflow 17559, total wirelength 4,205,453 um

The worst nets were chains of repair buffers between the two channels of a
row, placed along the straight line over the macros:

.. code-block:: text

   net14571   receive_buffer[1] sample flop (523, 1274) to the scan input
              of residual_stage/result_hold[75] (1384, 1253)
   residual_stage/net14509   result_hold[279] (521, 151) to a residual
              multiplexer (1463, 146)

Twenty-four scan links joined two channels over the macros, because each
chain was walked in stripes across the whole width, and the residual stage
had spread into the far ends of all four channels (20,601 um2 in the north
channel of lines 2 and 3 alone). Run 08 walks the chains strip by strip
between the macros' vertical edges (no link joins two channels on the run
07c placement) and fences the residual stage at the east end of the band.

4. Second Fence
===============

With both fences, global placement's repair inserted 6,739 buffers (4,696
in run 07c), and detailed placement ended at 655,919 um2 of cells, 69.03%
in the band, with +0.501 ns of setup slack. The residual stage now took
every lane's result across the band, and the probe found the longest wiring
of all the runs:

.. code-block:: text

   met1   135918  128097   94.25%  23006
   met2   179068  164420   91.82%  13544
   met3   190163  147986   77.82%  11373
   met4   120095   63509   52.88%   2189
   total overflow 50112, total wirelength 5,029,561 um

==========  ================================  ==============  ==========
Run         Placement                         Wirelength, m   Overflow
==========  ================================  ==============  ==========
07b         even density, no fence            3.77            8,100
07c         centre fence                      4.21            17,559
08          centre and east fences            5.03            50,112
==========  ================================  ==============  ==========

The fences cost more wire than the crossings that they removed, so both were
dropped. Run 09 goes back to the placement of run 07b, with its soft
blockage over the gap and no fence, and keeps the scan chains walked strip
by strip.

5. Clock Tree
==============

The tree builder left about one register at each branch of the upper tree,
on nets that drive a dozen leaf buffers, and those registers gave the
clock-pin slew misses at tt of run 06. The clock-tree stage now moves each
of them to the nearest leaf net of its own tree (40 registers in run 07b).
Clusters of 20 sinks within 50 um were tried beside the clusters of 12
within 40 um on the same placement:

==========================  ==========  ==========
Figure (run 07b)            12, 40 um   20, 50 um
==========================  ==========  ==========
Tree buffers                1,190       888
Dummy loads                 822         643
Hold buffers                131         83
Cell area after repair      666,779     657,611
Clock-pin slew, tt, worst   0.092 ns    0.127 ns
Port register skew, ss      0.294 ns    0.190 ns
Setup slack, ss             +0.089 ns   +0.079 ns
==========================  ==========  ==========

Slew and skew come from the project's clock report with placement
parasitics. The flow now uses clusters of 20 within 50 um.

6. Run 09
=========

Run 09 placed the block as run 07b did, with the same global placement
(band 67.6%, channels 59 to 70%), and walked the scan chains strip by strip.
Detailed placement gave 625,516 um2 of cells, the band at 67.27% against
63.9% in the channels, and +0.061 ns of setup slack. The clock tree moved
24 registers off the upper tree nets, and repair ended at 657,446 um2 with
+0.094 ns of setup slack at ss and +0.052 ns of hold slack at ff. The
project's clock report passed at ss, tt and ff in functional mode, with
placement parasitics:

==============================  =========  =========  =========
Figure                          ss         tt         ff
==============================  =========  =========  =========
Port registers, clk, from mean  0.105 ns   0.086 ns   0.071 ns
Clock-pin slew, clk, worst      0.193 ns   0.127 ns   0.100 ns
Clock-pin slew, ring_clk        0.122 ns   0.080 ns   0.061 ns
==============================  =========  =========  =========

The probe on its detailed placement left less overflow than any run before:

.. code-block:: text

   met1   133985   95120   70.99%   3089
   met2   178512  130909   73.33%   2504
   met3   189834  110961   58.45%    290
   met4   120091   39105   32.56%    265
   total overflow 6148 in 5907 tiles, total wirelength 3,718,113 um

Most of it lies over the coefficient SRAMs of lines 2 and 3 (1,256
horizontal and 1,205 vertical tiles), on nets that join the channel of
lines 2 and 3 to the other channel or the gap across a macro. The global
routing stage itself, at 100 congestion iterations on the clock-tree
database, failed after 45 minutes with about the same figure:

.. code-block:: text

   met1   134000   98638   73.61%   3386
   met2   178512  137490   77.02%   2268
   met3   189834  115343   60.76%    454
   met4   120091   43358   36.10%    469
   total overflow 6577, total wirelength 3,943,218 um
   [ERROR GRT-0116] Global routing finished with congestion.

The nets that cross the macros belong to the four units that take words
from all four lines: ``coef_path`` (113 nets), ``history_path`` (78),
``scheduler`` (58) and ``ring_node`` (18). The placer had put 20,000 um2 of
them up the channels, 7,904 um2 of it the whole ring node in the north
channel of lines 2 and 3.

7. Runs 10 and 11
=================

Run 10 kept run 09's placement and, after global placement, moved the
1,187 cells of those four units that stood in a channel into the band below
it, at a quarter of their height over the band edge. No net of the four
units crossed a macro any more, but detailed placement ended at -0.701 ns of
setup slack on the correlator's ``rounded`` register, with 633,108 um2 of
cells and the band at 70.11%, and the probe on it was far worse:

.. code-block:: text

   met1   134143  118361   88.23%  18495
   met2   178512  162527   91.05%  19434
   met3   189834  131186   69.11%   6680
   met4   120091   57468   47.85%   4015
   total overflow 48624, total wirelength 4,616,313 um

The move was dropped. Not examined: why the wiring grew by 0.9 m when only
20,000 um2 of cells moved, and whether the timing repair that followed the
move added the long buffer chains.

Run 11 moved only the 199 channel cells of ``coef_path`` in the same way,
from a scratch copy of the flow of commit 3f391e7. Detailed placement passed
with +0.051 ns of setup slack, 627,237 um2 of cells and the band at 67.99%,
but the probe was still worse than run 09's:

.. code-block:: text

   met1   134047   98656   73.60%   5345
   met2   178512  135682   76.01%   3874
   met3   189834  111423   58.69%    574
   met4   120091   41659   34.69%    482
   total overflow 10275, total wirelength 3,848,309 um

Each move sends more wires through the channel mouths, whose vertical
tracks are shared with the 140 data-edge nets, and the router then takes
more nets across the macros. The mouths, not the placement of the four
units alone, appear to bind. The flow stays at run 09.

8. Run 12
=========

Run 12 tested that reading on a scratch copy of the flow of commit
3f391e7, with three changes that are not part of the flow: channels of
138.0 um, a gap of 12.3 um and the ring pins on the north edge above the
channel of lines 2 and 3 instead of the gap. Each mouth then has about 330
vertical tracks. Detailed placement passed with +0.169 ns of setup slack,
622,319 um2 of cells and the band at 66.54%, and the probe dropped to a
sixth of run 09's:

.. code-block:: text

   met1   134162   85989   64.09%    352
   met2   178512  118205   66.22%    489
   met3   189834  105478   55.56%     63
   met4   120091   35982   29.96%     69
   total overflow 973 in 957 tiles, total wirelength 3,429,576 um

==========  =====================  ==============  ==========
Run         Channels, gap, um      Wirelength, m   Overflow
==========  =====================  ==============  ==========
09          124.2, 39.9            3.72            6,148
12          138.0, 12.3            3.43            973
==========  =====================  ==============  ==========

Its clock tree and the full global-route stage were then run from the same
scratch copy. Global routing stopped with GRT-0116 after 100 congestion
iterations at 1,218 overflow (6,577 for run 09) and 3,641,992 um of wire:

.. code-block:: text

   met1   134138   89276   66.56%    674
   met2   178512  124174   69.56%    371
   met3   189834  111795   58.89%     88
   met4   120091   41154   34.27%     85

The floorplan check (whose ring-pin item expects the pins over the gap) and
CI were not run on it, so the change is not in the flow yet. It is the next floorplan to take through
routing, with specification 6.2, 6.4 and the floorplan check changed to
match.

