# =============================================================================
# layout_picture.py  PNG picture of the placed block by RTL unit
# =============================================================================

import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_file import read_block  # noqa: E402

WIDTH       = 1200
LARGEST     = 300_000
LABEL       = 22.0
LEGEND_TEXT = 18.0

# Units by the first part of the instance name, first match wins. The MAC
# lanes alternate between two shades of one colour, which share one legend
# entry, so that neighbouring lanes can be told apart.
UNITS = [
    ("buffers, clock tree",     0xb4b4b4, None),
    ("stream inputs",           0x1f5fbf, r"stream_in"),
    ("receive buffers",         0x33b8d6, r"gen_line_buffer\[\d+\]\.(receive_buffer|line_gate)"),
    ("history path, ports",     0x2e9e44, r"history_path|gen_memory\[\d+\]\.history_(port|sram)"),
    ("coefficient path, ports", 0xf28e1c, r"coef_path|gen_memory\[\d+\]\.coef_(port|sram)"),
    ("MAC lanes, numbered",     0x7b4fbf, r"gen_lane\[\d*[02468]\]\.mac_lane"),
    (None,                      0xb69be0, r"gen_lane\[\d*[13579]\]\.mac_lane"),
    ("correlator",              0xd62728, r"correlator"),
    ("residual stage",          0xe87fc4, r"residual_stage"),
    ("scheduler",               0xa8a820, r"scheduler|core_reset_sync"),
    ("register ring",           0x8c564b, r"ring_bridge|ring_node|ring_reset_sync"),
]

# Cells that the tools insert are grey whatever unit their name carries, as
# are the few gates at the top level.
INSERTED = re.compile(r"(place|wire|load_slew|max_cap|max_length|split|rebuffer|clone|hold|input|output"
                      r"|clkload|\w*port_buffer)\d+$|clkbuf_|delaybuf_")

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"__(decap|fill|tap|diode)")

STORES = {"coef_sram": "coefficient store", "history_sram": "history store"}

# Edge labels by port name, placed at the middle of the ports
PORTS = [
    (r"(tx|rx)_", "stream inputs"),
    (r"res_",     "residual outputs"),
    (r"ring_",    "register ring"),
]


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    parts = name.replace("\\", "").split("/")
    if len(parts) == 1 or INSERTED.match(parts[-1]):
        return 0
    for index, (_, _, pattern) in enumerate(UNITS):
        if pattern and re.fullmatch(pattern, parts[0]):
            return index
    return 0


def store_of(name):
    match = re.match(r"gen_memory\[(\d+)\]\.(coef_sram|history_sram)", name.replace("\\", ""))
    if not match:
        fail(f"macro {name} is neither a coefficient nor a history store")
    return STORES[match[2]], f"line {match[1]}"


# =============================================================================
# Drawing
# =============================================================================

def text(cell, layer, string, x, y, height, centred=False, rotated=False):
    """Text as polygons, so that it scales with the picture."""
    region = kdb.TextGenerator.default_generator().text(string, 0.001, height / 0.7)
    if centred:
        centre = region.bbox().center()
        region.move(-centre.x, -centre.y)
    if rotated:
        region.transform(kdb.Trans(kdb.Trans.R90))
    region.move(round(x * 1000), round(y * 1000))
    cell.shapes(layer).insert(region)


def box(x0, y0, x1, y1):
    return kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit layout_picture.py DATABASE.odb PICTURE.png", file=sys.stderr)
        sys.exit(2)
    database, picture = sys.argv[1], sys.argv[2]
    if not Path(picture).parent.is_dir():
        fail(f"no folder for {picture}")

    db, block = read_block(database, "layout_picture")
    if block.getDbUnitsPerMicron() != 1000:
        fail(f"{database} has {block.getDbUnitsPerMicron()} units per micron, not 1000")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(block.getName())
    outline = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    label_layer = layout.layer(102, 0)
    backing_layer = layout.layer(103, 0)
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]

    die = block.getDieArea()
    core = block.getCoreArea()
    x0, y0, x1, y1 = (value / 1000 for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    top.shapes(outline).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    top.shapes(outline).insert(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    # Cells
    counts = [0] * len(UNITS)
    lanes = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if master.getType() in PHYSICAL_TYPES or master.isFiller() or PHYSICAL_NAMES.search(master.getName()):
            continue
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed in {database}")
        bounds = inst.getBBox()
        unit = unit_of(inst.getName())
        counts[unit] += 1
        lane = re.match(r"gen_lane\[(\d+)\]", inst.getName().replace("\\", ""))
        if lane:
            lanes.setdefault(int(lane[1]), []).append(((bounds.xMin() + bounds.xMax()) / 2000,
                                                       (bounds.yMin() + bounds.yMax()) / 2000))
        top.shapes(unit_layers[unit]).insert(kdb.Box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))
    if sum(counts[1:]) == 0:
        fail(f"no cell of {database} belongs to a known unit")

    # Macros
    if len(macros) != 8:
        fail(f"{database} holds {len(macros)} macros, not 8")
    for inst in macros:
        bounds = inst.getBBox()
        top.shapes(macro_layer).insert(kdb.Box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))
        x = (bounds.xMin() + bounds.xMax()) / 2000
        y = (bounds.yMin() + bounds.yMax()) / 2000
        store, line = store_of(inst.getName())
        text(top, label_layer, store, x, y + 0.8 * LABEL, LABEL, centred=True)
        text(top, label_layer, line, x, y - 0.8 * LABEL, LABEL, centred=True)

    # Lane numbers at the median of each lane's cells
    for lane, points in lanes.items():
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        top.shapes(backing_layer).insert(box(x - 0.55 * LABEL * len(str(lane)) - 4, y - 0.5 * LABEL - 4,
                                             x + 0.55 * LABEL * len(str(lane)) + 4, y + 0.5 * LABEL + 4))
        text(top, label_layer, str(lane), x, y, LABEL, centred=True)

    # Edge labels
    for pattern, name in PORTS:
        pins = []
        for port in block.getBTerms():
            if re.match(pattern, port.getName()):
                for pin in port.getBPins():
                    bounds = pin.getBBox()
                    pins.append(((bounds.xMin() + bounds.xMax()) / 2000, (bounds.yMin() + bounds.yMax()) / 2000))
        if not pins:
            fail(f"no port of {database} matches {pattern}")
        x = sum(pin[0] for pin in pins) / len(pins)
        y = sum(pin[1] for pin in pins) / len(pins)
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        if edge == "west":
            text(top, label_layer, name, x0 - 18, y, LABEL, centred=True, rotated=True)
        elif edge == "east":
            text(top, label_layer, name, x1 + 24, y, LABEL, centred=True, rotated=True)
        elif edge == "north":
            text(top, label_layer, name, x, y1 + 18, LABEL, centred=True)
        else:
            text(top, label_layer, name, x, y0 - 18, LABEL, centred=True)
    text(top, label_layer, Path(database).name, x0, y1 + 8, LABEL)

    # Legend, two rows below the die
    entries = [(name, index) for index, (name, _, _) in enumerate(UNITS) if name]
    per_row = (len(entries) + 1) // 2
    step = (x1 - x0) / per_row
    swatch = 26.0
    for number, (name, index) in enumerate(entries):
        x = x0 + (number % per_row) * step
        y = y0 - 70 - (number // per_row) * 45
        shaded = index + 1 < len(UNITS) and UNITS[index + 1][0] is None
        if shaded:
            top.shapes(unit_layers[index]).insert(box(x, y, x + swatch / 2, y + swatch))
            top.shapes(unit_layers[index + 1]).insert(box(x + swatch / 2, y, x + swatch, y + swatch))
        else:
            top.shapes(unit_layers[index]).insert(box(x, y, x + swatch, y + swatch))
        text(top, label_layer, name, x + swatch + 10, y + (swatch - LEGEND_TEXT) / 2, LEGEND_TEXT)

    # Rendering
    view = lay.LayoutView()
    handle = view.create_layout(False)
    view.cellview(handle).layout().assign(layout)
    view.select_cell(view.cellview(handle).layout().cell(block.getName()).cell_index(), handle)

    def show(layer, fill, frame, width=0, pattern=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{handle + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Each layer is drawn over the ones before it in the list.
    show(100, 0xffffff, 0x909090, width=1, pattern=1)
    for index, (_, colour, _) in enumerate(UNITS):
        show(index + 1, colour, colour)
    show(101, 0xf4f4f4, 0x202020, width=2)
    show(103, 0xffffff, 0x202020, width=1)
    show(102, 0x101010, 0x101010)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    target = kdb.DBox(x0 - 45, y0 - 130, x1 + 45, y1 + 40)
    height = round(WIDTH * target.height() / target.width())

    # Oversampling smooths the text but doubles the file, so a block with
    # more cells is drawn without it to stay small.
    for oversampling in (2, 1):
        Path(picture).unlink(missing_ok=True)
        view.save_image_with_options(picture, WIDTH, height, 0, oversampling, 0, target, False)
        if not Path(picture).is_file():
            fail(f"{picture} was not written")
        if Path(picture).stat().st_size <= LARGEST:
            break
    print(f"layout_picture: {picture}, {WIDTH} x {height} pixels, {Path(picture).stat().st_size // 1000} kB")
    for index, (name, _, _) in enumerate(UNITS):
        if name:
            shades = counts[index + 1] if index + 1 < len(UNITS) and UNITS[index + 1][0] is None else 0
            print(f"  {name:24s} {counts[index] + shades:6d} cells")


if __name__ == "__main__":
    main()
