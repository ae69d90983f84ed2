# =============================================================================
# check_abstract.py  Pins, obstructions and straps of the LEF abstract
# =============================================================================

import fnmatch
import re
import sys
from pathlib import Path

import odb

DESIGN = "parowan_ec"
SIDES = ("west", "east", "north")

results = []


def check(name, passed, detail):
    passed = bool(passed)
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'}  {name:24s} {detail}")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def um(value):
    return value / 1000.0


def rect(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


def fmt(box):
    return "({:.3f} {:.3f}) to ({:.3f} {:.3f})".format(*box)


def uncovered(outline, boxes):
    """Parts of the outline that no box covers, as rectangles of a grid cut at every box edge."""
    xs = sorted({outline[0], outline[2]} | {x for b in boxes for x in (b[0], b[2]) if outline[0] < x < outline[2]})
    ys = sorted({outline[1], outline[3]} | {y for b in boxes for y in (b[1], b[3]) if outline[1] < y < outline[3]})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                holes.append((x0, y0, x1, y1))
    return holes


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# =============================================================================
# Checks
# =============================================================================

def main():
    if len(sys.argv) != 5:
        print("usage: check_abstract.py TECH.lef BLOCK.lef SETTINGS.mk FINAL.odb")
        sys.exit(2)
    tech_lef, block_lef, settings_path, odb_path = sys.argv[1:]
    for path in (tech_lef, block_lef, settings_path, odb_path):
        if not Path(path).is_file():
            print(f"FAIL  {path} is missing")
            sys.exit(1)
    settings = read_settings(settings_path)

    # The abstract as a chip's flow reads it
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    library = odb.read_lef(db, block_lef)
    master = library.findMaster(DESIGN) if library else None
    if master is None:
        print(f"FAIL  {block_lef} gives no macro {DESIGN}")
        sys.exit(1)
    tech = db.getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    width, height = um(master.getWidth()), um(master.getHeight())
    outline = (0.0, 0.0, width, height)

    # The layout it was written from
    layout = odb.dbDatabase.create()
    odb.read_db(layout, odb_path)
    block = layout.getChip().getBlock()
    die = rect(block.getDieArea())
    origin = tuple(um(value) for value in master.getOrigin())
    check("outline", die == outline and origin == (0.0, 0.0),
          f"{width:.3f} x {height:.3f} um at origin {origin}, layout die {fmt(die)}")

    # Layers from the settings
    span = settings.get("SIGNAL_LAYERS", "").split()
    supply_layer = settings.get("SUPPLY_LAYER", "")
    if len(span) != 2 or not set(span) <= set(routing) or supply_layer not in routing:
        print(f"FAIL  settings       SIGNAL_LAYERS '{' '.join(span)}' or SUPPLY_LAYER '{supply_layer}' "
              f"names no routing layer of {tech_lef}")
        sys.exit(1)
    signal_layers = routing[routing.index(span[0]):routing.index(span[1]) + 1]

    shapes = {}
    for term in master.getMTerms():
        for pin in term.getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                shapes.setdefault(term.getName(), []).append((layer.getName() if layer else "", rect(box)))
    kind = {term.getName(): term.getSigType() for term in master.getMTerms()}
    obstructions = [((box.getTechLayer().getName() if box.getTechLayer() else ""), rect(box))
                    for box in master.getObstructions()]

    # =========================================================================
    # Signal pins on their edges
    # =========================================================================

    patterns = {side: settings.get(f"PINS_{side.upper()}", "").split() for side in SIDES}
    wrong, unmatched, high = [], [], []
    edge_of = {}
    for name, pin_shapes in sorted(shapes.items()):
        if kind[name] in ("POWER", "GROUND"):
            continue
        sides = [side for side in SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns[side])]
        if len(sides) != 1:
            unmatched.append(f"{name} ({', '.join(sides) or 'no edge'})")
            continue
        side = sides[0]
        edge_of[name] = side
        for layer, box in pin_shapes:
            touches = {"west": box[0] == 0.0, "east": box[2] == width, "north": box[3] == height}
            if not touches[side]:
                wrong.append(f"{name} at {fmt(box)}, wanted on the {side} edge")
            if layer not in signal_layers:
                high.append(f"{name} on {layer}")
    signal_count = len(edge_of)
    counts = ", ".join(f"{sum(1 for s in edge_of.values() if s == side)} {side}" for side in SIDES)
    check("pin edges", signal_count > 0 and not wrong and not unmatched,
          f"{signal_count} signal pins: {counts}"
          + (f"; {len(wrong)} off their edge: {'; '.join(wrong[:4])}" if wrong else "")
          + (f"; {len(unmatched)} without exactly one edge in the settings: {', '.join(unmatched[:4])}" if unmatched else ""))
    check("pin layers", not high, f"signal pins on {signal_layers[0]} to {signal_layers[-1]}"
          + (f"; {', '.join(high[:4])}" if high else ""))

    # The north pins stand over the span between the north macros of two lines.
    north_row = settings.get("MACRO_NORTH", "")
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and north_row and north_row in inst.getName():
            line = re.search(r"(\d+)", inst.getName())
            if line:
                placed[int(line[1])] = rect(inst.getBBox())
    span_lines = [int(line) for line in settings.get("PINS_NORTH_SPAN", "").split()]
    if len(span_lines) != 2 or any(line not in placed for line in span_lines):
        check("north span", False, f"PINS_NORTH_SPAN '{settings.get('PINS_NORTH_SPAN', '')}' names no two placed "
              f"{north_row} macros (found lines {sorted(placed)})")
    else:
        span = (placed[span_lines[0]][2], placed[span_lines[1]][0])
        outside = [f"{name} at x {box[0]:.3f} to {box[2]:.3f}" for name, side in edge_of.items() if side == "north"
                   for _, box in shapes[name] if not (span[0] <= box[0] and box[2] <= span[1])]
        check("north span", not outside,
              f"north pins between lines {span_lines[0]} and {span_lines[1]}, {span[0]:.3f} to {span[1]:.3f} um"
              + (f"; outside: {'; '.join(outside[:4])}" if outside else ""))

    # =========================================================================
    # Obstructions
    # =========================================================================

    for layer in signal_layers:
        boxes = [box for name, box in obstructions if name == layer]
        pins = [box for pin_shapes in shapes.values() for name, box in pin_shapes if name == layer]
        holes = uncovered(outline, boxes + pins)
        area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes)
        check(f"obstruction {layer}", boxes and not holes,
              f"{len(boxes)} obstructions and {len(pins)} pin shapes over the outline"
              + (f"; {area:.3f} um2 open within {fmt(bounds(holes))}" if holes else ""))

    # =========================================================================
    # Supply straps
    # =========================================================================

    blocked = sorted({name for name, _ in obstructions if name == supply_layer})
    foreign = sorted({name for name, pin_shapes in shapes.items() for layer, _ in pin_shapes
                      if layer == supply_layer and kind[name] not in ("POWER", "GROUND")})
    supplies = {name: kind[name] for name in shapes if kind[name] in ("POWER", "GROUND")}
    off_layer = sorted({name for name in supplies for layer, _ in shapes[name] if layer != supply_layer})
    check("supply pins", supplies == {"VPWR": "POWER", "VGND": "GROUND"} and not off_layer and not blocked and not foreign,
          f"{', '.join(f'{n} {k}' for n, k in sorted(supplies.items())) or 'none'} on {supply_layer}"
          + (f"; also on other layers: {', '.join(off_layer)}" if off_layer else "")
          + (f"; obstruction on {supply_layer}" if blocked else "")
          + (f"; signal pins on {supply_layer}: {', '.join(foreign[:4])}" if foreign else ""))

    # Every strap of the layout's grid is a pin shape, across the whole block.
    for name in ("VPWR", "VGND"):
        pin_boxes = [box for layer, box in shapes.get(name, []) if layer == supply_layer]
        full = {(box[1], box[3]) for box in pin_boxes if box[0] == 0.0 and box[2] == width}
        stubs = [box for box in pin_boxes if (box[1], box[3]) not in full]
        net = block.findNet(name)
        straps = set()
        if net is not None:
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == supply_layer:
                        straps.add((um(box.yMin()), um(box.yMax())))
        missing = sorted(straps - full)
        extra = sorted(full - straps)
        check(f"straps {name}", full and not stubs and not missing and not extra,
              f"{len(full)} straps across the block, {len(straps)} in the layout"
              + (f"; {len(stubs)} shapes not within a full strap" if stubs else "")
              + (f"; layout straps without a pin at y {missing[:3]}" if missing else "")
              + (f"; pin straps not in the layout at y {extra[:3]}" if extra else ""))

    # The straps on one pitch and phase from the die's south edge
    if settings.get("STRAP_GRID") == "pitch":
        pitch = float(settings.get("STRAP_PITCH", "0"))
        words = settings.get("STRAP_CENTRES", "").split()
        centres = {}
        for name, centre in zip(words[0::2], words[1::2]):
            centres.setdefault(name, []).append(float(centre))
        off_grid, absent = [], []
        for name in ("VPWR", "VGND"):
            pins = [box for layer, box in shapes.get(name, []) if layer == supply_layer]
            ys = sorted({(box[1] + box[3]) / 2 for box in pins})
            half = max((box[3] - box[1]) / 2 for box in pins) if pins else 0.0
            for y in ys:
                if not any(abs((y - c + pitch / 2) % pitch - pitch / 2) < 0.003 for c in centres.get(name, [])):
                    off_grid.append(f"{name} at {y:.3f}")
            for c in centres.get(name, []):
                count = 0
                while c + count * pitch + half <= height:
                    y = c + count * pitch
                    if not any(abs(y - pin) < 0.003 for pin in ys):
                        absent.append(f"{name} at {y:.3f}")
                    count += 1
        check("strap grid", pitch > 0 and set(centres) == {"VPWR", "VGND"} and not off_grid and not absent,
              f"pitch {pitch:g} um, centres {settings.get('STRAP_CENTRES', '')} from the south edge"
              + (f"; off the grid: {', '.join(off_grid[:4])}" if off_grid else "")
              + (f"; no strap at {', '.join(absent[:4])}" if absent else ""))

    failed = results.count(False)
    print(f"check_abstract: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
