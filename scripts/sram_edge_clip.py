# =============================================================================
# sram_edge_clip.py  Windows of the layout along the SRAMs' pin edges
# =============================================================================
#
# Run with: klayout -b -r sram_edge_clip.py -rd gds=LAYOUT.gds -rd out=CLIP.gds
#           -rd window_list=WINDOWS.txt -rd macro=NAME -rd top=TOP
#
# Each SRAM instance of the top cell gives two windows, one along each edge
# that carries its met4 signal pins (the macro's south and north edges in its
# own frame), from OUTSIDE um outside the macro to INSIDE um inside it, over
# the macro's width and OUTSIDE um beyond each end. The script copies the
# layout's shapes in every window, with each SRAM's own GDS, into one new
# flat top cell, so that every marker of a deck on it is in top-cell
# coordinates, writes it to CLIP.gds and lists the windows in WINDOWS.txt
# (one line per window: x0 y0 x1 y1 in um). It fails when the layout has no
# instance of the macro.

import sys

import klayout.db as kdb

OUTSIDE = 3.0
INSIDE = 5.0


def fail(message):
    print("sram_edge_clip: " + message, file=sys.stderr)
    sys.exit(1)


def main():
    layout = kdb.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    memory = layout.cell(macro)
    if top_cell is None or memory is None:
        fail("no cell %s or %s in %s" % (top, macro, gds))
    size = memory.dbbox()

    frame_windows = [
        kdb.DBox(size.left - OUTSIDE, size.bottom - OUTSIDE, size.right + OUTSIDE, size.bottom + INSIDE),
        kdb.DBox(size.left - OUTSIDE, size.top - INSIDE, size.right + OUTSIDE, size.top + OUTSIDE),
    ]
    windows = []
    for instance in top_cell.each_inst():
        if instance.cell_index != memory.cell_index():
            continue
        for window in frame_windows:
            windows.append(instance.dcplx_trans * window)
    if not windows:
        fail("no instance of %s in %s" % (macro, top))

    clip_top = layout.create_cell(top + "_sram_edges")
    for window in windows:
        clipped = layout.clip(top_cell.cell_index(), window)
        clip_top.insert(kdb.DCellInstArray(clipped, kdb.DTrans()))
    clip_top.flatten(-1, True)

    options = kdb.SaveLayoutOptions()
    options.select_cell(clip_top.cell_index())
    layout.write(out, options)
    with open(windows_file, "w") as handle:
        for window in windows:
            handle.write("%.3f %.3f %.3f %.3f\n" % (window.left, window.bottom, window.right, window.top))
    print("sram_edge_clip: %d windows of %d %s instances in %s" % (len(windows), len(windows) // 2, macro, out))


windows_file = window_list
main()
