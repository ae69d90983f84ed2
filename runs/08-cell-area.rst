.. ===========================================================================
.. 08-cell-area.rst  Cell-area growth of run 16 by cause
.. ===========================================================================

==========================================
Run 16: Standard-Cell Area by Cause
==========================================

Run 16's standard cells grow from 492,663 um2 in the synthesized netlist to
653,708 um2 after clock-tree repair, an increase of 32.69%. This record splits that
growth by cause, as measured on run 16's databases and logs. Apart from the
first half of the resize stage, which was repeated to separate its two
repairs (section 1), nothing was run again.

1. Measurement
==============

The synthesized netlist was linked with the platform's LEF views, and each
stage database from 2_1_floorplan to 4_2_cts_repair was compared with the
one before it, instance by instance and by name. Every instance counts as
new, removed, or kept with its master changed, and each is charged with its
master's area. Tap, fill, decap, antenna and spacer cells are left out
everywhere. Up to clock-tree repair there are no decap cells.
scripts/cell_area_growth.py makes the comparison:

.. code-block:: text

   openroad -python -no_splash -exit scripts/cell_area_growth.py \
       --netlist build/parowan_ec/synth/parowan_ec.v \
       --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
       --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
       --lef build/flow/views/patched/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
       build/parowan_ec/pnr/{2_1_floorplan,2_2_tapcell,2_3_pdn,2_4_scan}.odb \
       build/parowan_ec/pnr/{3_1_global_place,3_2_stitch,3_3_resize}.odb \
       build/parowan_ec/pnr/{3_4_detail_place,4_1_cts,4_2_cts_repair}.odb

It stops with an error when a database is missing or unreadable, when the
parts of a stage do not add up to the change of its total, or when a total
differs from the stage report's cell_area_um2 (counted with the decap
cells). Every stage with a report matched it (4_1_cts writes none), and the
parts added up for every stage.

The resize stage runs repair_design and then repair_timing on one database.
To split the two, the stage was repeated on run 16's 3_2_stitch.odb up to
and including repair_design (4 threads, 624 s). It reported the same repair
as the stage (608 slew and 1 capacitance violations, 487 instances resized,
743 buffers in 411 nets), and its database differs from 3_3_resize.odb in
one instance only. That is ``scheduler/_1451_``, an or3_1 that repair_timing
made an or3_4 (RSZ-0051, one instance up).

2. Growth by Stage
==================

The totals of each database are given below. Nets are signal nets with two
or more pins. The stages that change no logic cell (tap cells, supply grid,
detailed placement) are left out.

=======================  ======  ==========  =======  ======  =======
Database                 Cells   Area, um2   Growth   Nets    Pins
=======================  ======  ==========  =======  ======  =======
synthesized netlist      40,830  492,663     -        45,197  147,388
2_1_floorplan            41,326  494,524     0.38%    45,693  147,884
2_4_scan                 41,326  549,661     11.57%   45,694  156,694
3_1_global_place         47,527  606,980     23.20%   51,895  169,096
3_2_stitch               47,511  606,890     23.19%   51,919  177,921
3_3_resize               48,366  622,319     26.32%   52,774  179,631
4_1_cts                  49,873  651,997     32.34%   53,658  182,022
4_2_cts_repair           50,044  653,708     32.69%   53,829  182,364
=======================  ======  ==========  =======  ======  =======

3. Growth by Cause
==================

The table splits each stage's change by cause. Percentages are of the
synthesized area. Figures are rounded to 1 um2, so a sum may differ from its
total by 1.

=================  =========================================  =======  =========  =======
Stage              Cause                                      Cells    Area, um2  Share
=================  =========================================  =======  =========  =======
floorplan          tie cells, one for each load: 535 new,     +496     +1,862     +0.38%
                   39 from synthesis removed
scan               8,809 flops swapped for their scan twins   0        +55,137    +11.19%
global placement   repair_design, buffers: 8,487 new          +8,487   +51,329    +10.42%
                   (buf_2, buf_4, buf_12)
global placement   repair_design, synthesis buffers removed   -2,286   -12,297    -2.50%
global placement   repair_design, 2,842 cells upsized and 7   0        +18,286    +3.71%
                   downsized (231 more swapped, same area)
stitch             scan-out ties and their port buffers       -16      -90        -0.02%
                   removed
resize             buffer_ports: 105 buf_4, 7 upsized by      +112     +942       +0.19%
                   repair_design
resize             repair_design, buffers                     +743     +12,593    +2.56%
resize             repair_design, 442 cells upsized           0        +1,889     +0.38%
                   (38 more swapped, same area)
resize             repair_timing, setup upsizing (1 cell)     0        +5         +0.00%
clock tree         clock buffers: 861 of the tree, 2 root     +884     +22,034    +4.47%
                   buffers at the ports, 21 on long wires
clock tree         dummy loads                                +623     +7,644     +1.55%
clock-tree repair  hold buffers (dlygate4sd3_1)               +171     +1,712     +0.35%
clock-tree repair  setup repair: no setup violation found     0        0          0
total                                                         +9,214   +161,046   +32.69%
=================  =========================================  =======  =========  =======

By cause, the growth of 161,046 um2 comes from the parts below, whose
rounded shares add up to 100.1%.

=============================================  =========  ================
Cause                                          Area, um2  Part of growth
=============================================  =========  ================
Global placement's repair_design               57,319     35.6%
Scan flops, less the removed scan-out cells    55,047     34.2%
Clock trees                                    29,677     18.4%
Resize stage's repair_design and port buffers  15,425     9.6%
Tie cells                                      1,862      1.2%
Hold buffers                                   1,712      1.1%
Setup upsizing                                 5          0.0%
=============================================  =========  ================

The scan swap adds 6.26 um2 to each flop on average: 4,277 dfxtp, 3,966
edfxtp, 544 dfrtp and 22 dfstp flops. The clock tree adds no clock gate,
since the four line gates (sdlclkp_4) come from synthesis. Each of the
tree's 861 buffers is a clkbuf_16, the buffer that the clock-tree settings
give for the root, the branches and the leaves. The dummy loads, which only
balance the load of the tree's branches, are a quarter of the tree's area.
Hold repair used one cell type only.

The resize stage's new buffers were traced back to their sources. 273 of
them form the scan_en tree (253 buf_16, 19 buf_12 and the port buffer,
7,370 um2). scan_en is held by case analysis in global placement, so its fanout of
8,809 flops is first buffered in the resize stage. A further 312 buffers
(3,756 um2) are on nets driven by cells of the coefficient and history
ports.

The placer's log gives a smaller figure for its repair, 53,149 um2
(GPL-0107), and shows that the repair raised the target density from 0.62
to 0.676 (GPL-0110). The difference from the databases' 57,319 um2 was not
traced.

After clock-tree repair, the global-route stage adds 9,054 um2 more (353
buffers, 656 cells upsized, 23 hold buffers, one buffer removed), so the
final database holds 662,762 um2 of logic cells. With its 1,636 antenna
diodes (4,094 um2) that is the sign-off figure of 666,856 um2. These stages
are outside the span of this record.

4. Routing Room
===============

The floorplan was sized for the synthesized cells at 48% of the core less
the macros (1,026,357 um2). After clock-tree repair the cells take 63.7% of
that area and 69.8% of the band's rows, so the growth used 15.7 points of
it. The nets and pins grew less than the area. Against the synthesized
netlist there are 19% more nets and 24% more pins. About half of the new
pins are the scan inputs (SCD and SCE on every flop), and most of the rest
belong to the buffers, each of which adds a net and two pins.

The scan flops and the tie cells, 35% of the growth, follow from the
design's test mode and constants. The buffering and upsizing of global
placement and the resize stage (45%) and the clock trees (18%) depend as
much on the flow's settings. The global placer's single timing-driven pass
is the largest part, larger than the scan flops, mostly buf_2 and buf_4 for
slew and capacitance in the lanes, the correlator and the residual stage.
The clock trees' clkbuf_16 buffers and 623 dummy loads come next. A smaller
leaf buffer or a tree without dummy loads (clock_tree_synthesis
-dont_use_dummy_load) would give room back. Neither was tried, and both
would have to be checked against the clock report's skew and slew. Setup
and hold repair cost almost nothing.

5. Placement by Unit
====================

The picture below shows run 16's 3_4_detail_place.odb with the standard
cells coloured by the RTL unit in their instance names. It was drawn by
scripts/layout_picture.py. Buffers that the tools inserted are grey,
whatever unit their names carry, and tap cells and supply straps are left
out. The stream inputs and receive buffers lie at the west edge and in the
north half of the channel of lines 0 and 1. The sixteen MAC lanes fill most
of the band and the south half of that channel, and the history path lies
between them and in the south channels. The correlator and the residual
stage lie at the east edge, beside the residual outputs. The register ring,
the scheduler and the coefficient path share the north half of the channel
of lines 2 and 3, under the ring pins.

.. image:: pictures/run16_units.png
