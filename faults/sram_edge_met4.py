# =============================================================================
# sram_edge_met4.py  Fault: a met4 shape 0.2 um from an SRAM pin strip
# =============================================================================
#
# Run with: klayout -b -r faults/sram_edge_met4.py -rd gds=LAYOUT.gds
#
# Adds one 0.3 x 1.0 um met4 rectangle to the top cell, 0.2 um east of the
# dout0[27] pin strip of the first SRAM instance (in the macro's own frame),
# where the met4 spacing rule asks for 0.3 um, and writes the layout back.
# A deliberate bad input for check_sram_drc.sh.

import klayout.db as kdb

layout = kdb.Layout()
layout.read(gds)
top = layout.cell("parowan_ec")
memory = layout.cell("sky130_sram_1kbyte_1rw1r_32x256_8")
instance = next(i for i in top.each_inst() if i.cell_index == memory.cell_index())
shape = instance.dcplx_trans * kdb.DBox(309.98, 0.2, 310.28, 1.2)
top.shapes(layout.layer(71, 20)).insert(shape)
layout.write(gds)
print("sram_edge_met4: met4 %s added beside %s" % (shape, instance.cell.name))
