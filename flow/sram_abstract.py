# =============================================================================
# sram_abstract.py  met4 obstruction of the SRAM abstract at its pin edges
# =============================================================================
#
# Run with: klayout -b -r sram_abstract.py -rd lef_in=IN.lef -rd gds=MACRO.gds
#           -rd lef_out=OUT.lef -rd macro=NAME
#
# The kit's abstract blocks met4 over the whole macro inside a 0.62 um ring,
# and along the two edges that carry the met4 signal pins it fills the space
# between the pins with obstruction up to 0.6 um from each pin. The macro's
# GDS draws no met4 there: between the pin strips of those edges it has none.
# The router keeps the wide-metal spacing of 0.4 um to that filling, which a
# wire that leaves a pin along the ring cannot keep.
#
# This script keeps the kit's met4 obstruction everywhere except in the two
# pin bands, the strips between those edges and the large obstruction that
# covers the macro's middle. In the bands the obstruction becomes the met4
# that the GDS draws there (drawing layer 71/20, every level of its
# hierarchy), less the pin shapes of the abstract. Every other layer, every
# pin and the size are copied unchanged. The script fails when it finds no
# band, when a band's GDS metal is not made of rectangles, or when the
# result is not smaller than the kit's obstruction.

import sys

import klayout.db as kdb

MET4_DRAWING = (71, 20)


def fail(message):
    print("sram_abstract: " + message, file=sys.stderr)
    sys.exit(1)


def box_um(values, dbu):
    x0, y0, x1, y1 = [float(value) for value in values]
    return kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def read_abstract(path, dbu):
    """Return the LEF lines, the met4 obstruction and pin regions, the size
    and the line range of the met4 obstruction block."""
    lines = open(path).read().split("\n")
    obstruction = kdb.Region()
    pins = kdb.Region()
    size = None
    section = None
    layer = None
    met4_first = None
    met4_last = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs" and layer == "met4":
                met4_first = number
        elif words[0] == "RECT" and layer == "met4":
            if section == "obs":
                obstruction.insert(box_um(words[1:5], dbu))
                met4_last = number
            elif section == "pin":
                pins.insert(box_um(words[1:5], dbu))
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None or met4_first is None or met4_last is None:
        fail("no SIZE or no met4 obstruction in " + path)
    return lines, obstruction, pins, size, met4_first, met4_last


def main():
    layout = kdb.Layout()
    layout.read(gds)
    dbu = layout.dbu
    cell = layout.cell(macro)
    if cell is None:
        fail("no cell " + macro + " in " + gds)

    lines, obstruction, pins, size, first, last = read_abstract(lef_in, dbu)
    outline = kdb.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))

    # The middle obstruction is the largest rectangle of the kit's met4
    # obstruction; the pin bands lie below and above it.
    middle = max(obstruction.each(), key=lambda polygon: polygon.area()).bbox()
    bands = kdb.Region()
    bands.insert(kdb.Box(outline.left, outline.bottom, outline.right, middle.bottom))
    bands.insert(kdb.Box(outline.left, middle.top, outline.right, outline.top))
    if (bands & pins).is_empty():
        fail("no met4 pin lies in the bands below and above the middle obstruction")

    layer = layout.find_layer(*MET4_DRAWING)
    if layer is None:
        fail("no met4 drawing layer in " + gds)
    drawn = kdb.Region(cell.begin_shapes_rec(layer)).merged()

    kept = obstruction.merged() - bands
    in_bands = ((drawn - pins) & bands).merged()
    result = (kept + in_bands).merged()
    boxes = result.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
    rectangles = []
    for polygon in boxes.each():
        if not polygon.is_box():
            fail("a met4 shape in the bands is not rectangular: " + str(polygon))
        rectangles.append(polygon.bbox())
    rectangles.sort(key=lambda box: (box.bottom, box.left))

    before = obstruction.merged().area() * dbu * dbu
    after = result.area() * dbu * dbu
    removed = (obstruction.merged() - result).area() * dbu * dbu
    if not after < before:
        fail("the new met4 obstruction (%.3f um2) is not smaller than the kit's (%.3f um2)" % (after, before))

    def um(value):
        return ("%.3f" % (value * dbu)).rstrip("0").rstrip(".")

    block = ["   LAYER  met4 ;"]
    block += ["      RECT  %s %s %s %s ;" % (um(b.left), um(b.bottom), um(b.right), um(b.top))
              for b in rectangles]
    output = lines[:first] + block + lines[last + 1:]
    with open(lef_out, "w") as handle:
        handle.write("\n".join(output))

    print("sram_abstract: met4 bands y < %s and y > %s um; obstruction %.1f um2 -> %.1f um2 "
          "(%.1f um2 taken off, %.2f um2 of drawn met4 added in the bands), %d rectangles"
          % (um(middle.bottom), um(middle.top), before, after, removed,
             in_bands.area() * dbu * dbu, len(rectangles)))


main()
