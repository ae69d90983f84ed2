# =============================================================================
# check_floorplan.py  Floorplan, pin and scan targets of the placed block
# =============================================================================

import fnmatch
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.03
SCAN_CHAINS = 8
READ_REGISTER_REACH = 100.0
SIGNAL_LAYERS = ["met1", "met4"]
SUPPLY_LAYER = "met5"
ROUTING_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'}  {name:24s} {detail}")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def open_block(path):
    if not Path(path).is_file():
        print(f"FAIL  database {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def um(value):
    return value / 1000.0


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller()


def cell_area(block):
    return sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
               for i in block.getInsts() if not i.getMaster().isBlock() and not is_physical(i.getMaster()))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_centre(inst, name):
    box = inst.findITerm(name).getBBox()
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def edge_of(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


# =============================================================================
# Netlist walks
# =============================================================================

BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")
INVERTER = re.compile(r"__(inv|clkinv)")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def source_of(net):
    while net is not None:
        term = driver(net)
        if term is None or isinstance(term, odb.dbBTerm):
            return term
        name = term.getInst().getMaster().getName()
        if not (BUFFER.search(name) or INVERTER.search(name)):
            return term
        net = term.getInst().findITerm("A").getNet()
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        term = source_of(net)
        if term is None:
            return ""
        if isinstance(term, odb.dbBTerm):
            return term.getName()
        gate = term.getInst()
        if "dlclkp" not in gate.getMaster().getName():
            return ""
        net = gate.findITerm("CLK").getNet()
    return ""


def is_flop(inst):
    return re.match(r"sky130_fd_sc_hd__s?e?df", inst.getMaster().getName()) is not None


def loads_through_buffers(net):
    """Pins fed by the net, through buffers only."""
    found, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            if BUFFER.search(inst.getMaster().getName()) and term.getMTerm().getName() == "A":
                output = inst.findITerm("X").getNet()
                if output is not None:
                    queue.append(output)
            else:
                found.append(term)
        found.extend(term for term in net.getBTerms() if term.getIoType() == "OUTPUT")
    return found


# =============================================================================
# Checks
# =============================================================================

def main():
    if len(sys.argv) < 3:
        print("usage: check_floorplan.py PLACED.odb SETTINGS.mk [FLOORPLAN.odb]")
        sys.exit(2)
    settings = read_settings(sys.argv[2])
    db, block = open_block(sys.argv[1])
    floorplan_path = sys.argv[3] if len(sys.argv) > 3 else str(Path(sys.argv[1]).parent / "2_1_floorplan.odb")
    _, start = open_block(floorplan_path)

    core = box_um(block.getCoreArea())
    die = box_um(block.getDieArea())
    width, height = core[2] - core[0], core[3] - core[1]
    macro_list = macros(block)
    macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macro_list)

    # Settings
    wanted = float(settings.get("CORE_UTILIZATION", "nan"))
    check("settings utilization", abs(wanted - UTILIZATION) <= 0.5, f"CORE_UTILIZATION {wanted:g}, target {UTILIZATION:g}")
    aspect = float(settings.get("CORE_ASPECT", "nan"))
    check("settings aspect", abs(aspect - ASPECT) <= 1e-6, f"CORE_ASPECT {aspect:g}, target {ASPECT:g}")
    layers = settings.get("SIGNAL_LAYERS", "").split()
    check("settings signal layers", layers == SIGNAL_LAYERS, f"SIGNAL_LAYERS {' '.join(layers)}, target met1 to met4")
    check("settings supply layer", settings.get("SUPPLY_LAYER") == SUPPLY_LAYER, f"SUPPLY_LAYER {settings.get('SUPPLY_LAYER')}, target met5")
    chains = int(settings.get("SCAN_CHAINS", "0"))
    check("settings scan chains", chains == SCAN_CHAINS, f"SCAN_CHAINS {chains}, target {SCAN_CHAINS}")

    # Outline
    # The rows run on into the north and south margins beyond the macro rows,
    # and the outline is counted without those strips, from the macro rows'
    # outer edges.
    strip = float(settings.get("DIE_MARGIN_Y", "nan"))
    start_core = box_um(start.getCoreArea())
    height = die[3] - die[1] - 2 * strip
    start_area = (start_core[2] - start_core[0]) * height
    utilization = 100 * cell_area(start) / (start_area - macro_area)
    check("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.2f}% of the core less the macros, target {UTILIZATION:g} +/- {UTILIZATION_TOLERANCE:g}")
    check("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
          f"{width:.2f} x {height:.2f} um, {width / height:.3f}, target {ASPECT:g}")

    # Macro rows
    rows = {"north": settings.get("MACRO_NORTH", "coef"), "south": settings.get("MACRO_SOUTH", "hist")}
    placed = {}
    for inst in macro_list:
        for row, pattern in rows.items():
            if pattern in inst.getName():
                line = re.search(r"(\d+)", inst.getName())
                placed[row, int(line[1]) if line else -1] = inst
    check("macro count", len(macro_list) == 8 and len(placed) == 8, f"{len(macro_list)} macros, {len(placed)} by row and line")
    # Each row stands back from its strip by less than one met3 pitch, so
    # that the centres of its data pins lie on met3 tracks.
    met3_y = block.findTrackGrid(block.getTech().findLayer("met3")).getGridY()
    met3_step = um(met3_y[1] - met3_y[0])
    flush, order, facing, off_track, shifts = [], [], [], [], {}
    for (row, line), inst in sorted(placed.items()):
        box = box_um(inst.getBBox())
        shift = die[3] - strip - box[3] if row == "north" else box[1] - die[1] - strip
        shifts[row, line] = shift
        if not -0.001 < shift < met3_step:
            flush.append(inst.getName())
        for name in ("clk0", "din0[0]", "din0[10]", "dout0[4]", "dout0[31]"):
            centre = round(pin_centre(inst, name)[1] * 1000)
            if (centre - met3_y[0]) % (met3_y[1] - met3_y[0]):
                off_track.append(f"{inst.getName()}/{name}")
        if (row, line + 1) in placed and box_um(placed[row, line + 1].getBBox())[0] <= box[2]:
            order.append(inst.getName())
        data = edge_of(pin_centre(inst, "din0[0]"), box)
        address = edge_of(pin_centre(inst, "addr0[1]"), box)
        want_data = "east" if line % 2 == 0 else "west"
        want_address = "south" if row == "north" else "north"
        if data != want_data or address != want_address or inst.getOrient() not in ("R90", "R270", "MXR90", "MYR90"):
            facing.append(f"{inst.getName()} {inst.getOrient()} data {data} address {address}")
    check("macro rows", not flush, f"coefficient row within {met3_step:g} um of {strip:g} um from the north edge, "
          f"history row within {met3_step:g} um of {strip:g} um from the south edge" + (f"; off: {', '.join(flush)}" if flush else ""))
    check("data pins on tracks", not off_track, "data pin centres on met3 tracks"
          + (f"; off: {', '.join(off_track[:4])}" if off_track else ""))
    check("macro line order", not order, "lines 0 to 3 from west to east" + (f"; out of order: {', '.join(order)}" if order else ""))
    check("macro orientation", not facing, "turned, data edges onto the channels, address edges onto the band"
          + (f"; wrong: {'; '.join(facing)}" if facing else ""))

    if len(placed) == 8:
        def spacing(row, a, b):
            return box_um(placed[row, b].getBBox())[0] - box_um(placed[row, a].getBBox())[2]
        gcell = float(settings.get("GCELL", "6.9"))
        channels = [spacing(row, a, b) for row in rows for a, b in ((0, 1), (2, 3))]
        gaps = [spacing(row, 1, 2) for row in rows]
        margins = [box_um(placed[row, 0].getBBox())[0] - core[0] for row in rows] \
            + [core[2] - box_um(placed[row, 3].getBBox())[2] for row in rows]
        check("side margins", all(0 <= m < gcell for m in margins),
              f"{', '.join(f'{m:.2f}' for m in margins)} um from the core's west and east edges, limit one {gcell:g} um tile")
        check("channels", all(abs(c - float(settings["MACRO_CHANNEL"])) <= gcell for c in channels),
              f"{', '.join(f'{c:.1f}' for c in channels)} um, target about {settings['MACRO_CHANNEL']}")
        check("gap", all(abs(g - float(settings["MACRO_GAP"])) <= gcell for g in gaps),
              f"{', '.join(f'{g:.1f}' for g in gaps)} um, target about {settings['MACRO_GAP']}")
        cover = float(settings.get("MACRO_EDGE_COVER", "0.8"))
        covers = []
        for (row, line), inst in placed.items():
            box = box_um(inst.getBBox())
            band_edge = box[1] if row == "north" else box[3]
            offset = round(band_edge * 1000) % round(gcell * 1000) / 1000
            covers.append((gcell - offset if row == "north" and offset else offset) - shifts[row, line])
        check("macro edges on tiles", max(covers) <= cover,
              f"band edges at most {max(covers):.2f} um into a {gcell:g} um routing tile before the rows' "
              f"moves onto the met3 tracks, limit {cover:g}")

    # Keep-outs
    halo = float(settings.get("MACRO_HALO", "0"))
    intruders = []
    boxes = [box_um(m.getBBox()) for m in macro_list]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox())
        for bx0, by0, bx1, by1 in boxes:
            if x1 > bx0 - halo + 0.01 and x0 < bx1 + halo - 0.01 and y1 > by0 - halo + 0.01 and y0 < by1 + halo - 0.01:
                intruders.append(inst.getName())
                break
    check("macro halos", halo > 0 and not intruders,
          f"no cell within {halo:g} um of a macro" + (f"; {len(intruders)} inside, e.g. {intruders[0]}" if intruders else ""))

    # Band and channel density
    # The channels are open to the placer, so that the band and the channels
    # fill to about the same density.
    south = max((b[3] for b in boxes if b[3] < (core[1] + core[3]) / 2), default=core[1])
    north = min((b[1] for b in boxes if b[1] > (core[1] + core[3]) / 2), default=core[3])
    band = (core[0], south, core[2], north)

    def density_of(regions):
        row_area, cell_area_in = 0.0, 0.0
        for row in block.getRows():
            x0, y0, x1, y1 = box_um(row.getBBox())
            for rx0, ry0, rx1, ry1 in regions:
                w, h = min(x1, rx1) - max(x0, rx0), min(y1, ry1) - max(y0, ry0)
                if w > 0 and h > 0:
                    row_area += w * h
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or is_physical(master) or not inst.isPlaced():
                continue
            x0, y0, x1, y1 = box_um(inst.getBBox())
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(rx0 <= x < rx1 and ry0 <= y < ry1 for rx0, ry0, rx1, ry1 in regions):
                cell_area_in += um(master.getWidth()) * um(master.getHeight())
        return 100 * cell_area_in / row_area if row_area else float("nan")

    channel_boxes = []
    if len(placed) == 8:
        for row in rows:
            y0, y1 = (north, core[3]) if row == "north" else (core[1], south)
            for a, b in ((0, 1), (2, 3)):
                channel_boxes.append((box_um(placed[row, a].getBBox())[2], y0, box_um(placed[row, b].getBBox())[0], y1))
    band_density = density_of([band])
    channel_density = density_of(channel_boxes) if channel_boxes else float("nan")
    spread = float(settings.get("BAND_DENSITY_SPREAD", "nan"))
    check("band density", abs(band_density - channel_density) <= spread,
          f"band {band_density:.1f}%, channels {channel_density:.1f}% of their rows, at most {spread:g} points apart")

    # Read registers
    # The macro drives at most 27.56 fF, so each data output reaches its read
    # register within about 100 um of wire.
    reach = READ_REGISTER_REACH
    farthest, where = 0.0, ""
    for inst in macro_list:
        for bit in range(32):
            term = inst.findITerm(f"dout0[{bit}]")
            if term is None or term.getNet() is None:
                continue
            px, py = pin_centre(inst, f"dout0[{bit}]")
            for load in loads_through_buffers(term.getNet()):
                if isinstance(load, odb.dbBTerm) or not is_flop(load.getInst()):
                    continue
                x0, y0, x1, y1 = box_um(load.getInst().getBBox())
                distance = abs((x0 + x1) / 2 - px) + abs((y0 + y1) / 2 - py)
                if distance > farthest:
                    farthest, where = distance, f"{inst.getName()}/dout0[{bit}] to {load.getInst().getName()}"
    check("read registers", farthest <= reach, f"farthest {farthest:.0f} um from its data pin, limit {reach:g}"
          + (f" ({where})" if farthest > reach else ""))

    # Pins
    sides = {"west": settings.get("PINS_WEST", ""), "east": settings.get("PINS_EAST", ""), "north": settings.get("PINS_NORTH", "")}
    wrong, unplaced = [], []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        side = next((s for s, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns.split())), None)
        pins = list(term.getBPins())
        if not pins:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = box_um(pins[0].getBBox())
        at = edge_of(((x0 + x1) / 2, (y0 + y1) / 2), die)
        if side is None or at != side:
            wrong.append(f"{name} on {at}, wanted {side}")
        elif side in ("west", "east") and not band[1] <= (y0 + y1) / 2 <= band[3]:
            wrong.append(f"{name} outside the band")
    check("pin sides", not wrong and not unplaced, "west, east and north pins on their edges"
          + (f"; {len(wrong)} wrong, e.g. {wrong[0]}" if wrong else "") + (f"; {len(unplaced)} unplaced" if unplaced else ""))

    if len(placed) == 8:
        west_line, east_line = (int(line) for line in settings["PINS_NORTH_SPAN"].split())
        span_x0 = box_um(placed["north", west_line].getBBox())[2]
        span_x1 = box_um(placed["north", east_line].getBBox())[0]
        outside = []
        for term in block.getBTerms():
            if not fnmatch.fnmatchcase(term.getName(), "ring_*"):
                continue
            for pin in term.getBPins():
                x0, _, x1, _ = box_um(pin.getBBox())
                if not span_x0 <= (x0 + x1) / 2 <= span_x1:
                    outside.append(term.getName())
        check("ring pins over the span", not outside,
              f"between lines {west_line} and {east_line}, {span_x0:.1f} to {span_x1:.1f} um"
              + (f"; outside: {', '.join(outside[:4])}" if outside else ""))

    # Layers
    order_of = {name: i for i, name in enumerate(ROUTING_ORDER)}
    top = order_of[SIGNAL_LAYERS[1]]
    high = []
    supply_layers = set()
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if term.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                elif order_of.get(layer, 99) > top:
                    high.append(f"{term.getName()} on {layer}")
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        grid_layers.add(box.getTechLayer().getName())
    grid_top = max(grid_layers, key=lambda name: order_of.get(name, -1), default="none")
    check("signal layers", not high, "signal pins on met1 to met4" + (f"; {', '.join(high[:3])}" if high else ""))
    check("supply pins", supply_layers == {SUPPLY_LAYER} and grid_top == SUPPLY_LAYER,
          f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}, grid up to {grid_top}, target met5")

    # Scan chains
    scan_flops = [i for i in block.getInsts() if is_flop(i) and i.findITerm("SCD") is not None]
    if not scan_flops:
        check("scan chains", True, "no scan flops yet, so no chain is judged")
    else:
        pattern = settings.get("SCAN_SYNC_FIRST", "*meta*")
        domains = {i.getName(): clock_port(i) for i in scan_flops}
        problems, counts, seen = [], [], set()
        for chain in range(chains):
            port = block.findBTerm(f"scan_in[{chain}]")
            net = port.getNet() if port else None
            flops, clocks, end = [], set(), None
            while net is not None:
                nexts = [t for t in loads_through_buffers(net) if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SCD"]
                outs = [t for t in loads_through_buffers(net) if isinstance(t, odb.dbBTerm)]
                if len(nexts) > 1:
                    problems.append(f"chain {chain} forks after {flops[-1].getName() if flops else 'scan_in'}")
                    break
                if not nexts:
                    names = [term.getName() for term in outs]
                    end = f"scan_out[{chain}]" if f"scan_out[{chain}]" in names else (names[0] if names else None)
                    break
                inst = nexts[0].getInst()
                if inst.getName() in seen:
                    problems.append(f"chain {chain} loops at {inst.getName()}")
                    break
                seen.add(inst.getName())
                flops.append(inst)
                clocks.add(domains[inst.getName()])
                net = inst.findITerm("Q").getNet()
            counts.append(len(flops))
            wanted = "ring_clk" if chain == int(settings.get("SCAN_RING_CHAIN", "7")) else "clk"
            if end != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends on {end}, not scan_out[{chain}]")
            if clocks != {wanted}:
                problems.append(f"chain {chain} holds {', '.join(sorted(clocks)) or 'no'} flops, wanted {wanted} alone")
            if flops:
                last = flops[-1]
                d = last.findITerm("D").getNet()
                source = source_of(d) if d is not None else None
                foreign = (isinstance(source, odb.dbITerm) and (
                    "conb" in source.getInst().getMaster().getName()
                    or is_flop(source.getInst()) and domains.get(source.getInst().getName()) != domains[last.getName()]))
                if fnmatch.fnmatchcase(last.getName(), pattern) or foreign and len(last.findITerm("Q").getNet().getITerms()) <= 3:
                    problems.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        left = len(scan_flops) - len(seen)
        if left:
            problems.append(f"{left} scan flops are in no chain")
        check("scan chains", not problems and len(counts) == SCAN_CHAINS,
              f"{len(counts)} chains of {', '.join(map(str, counts))} flops, none mixing clocks"
              + (f"; {'; '.join(problems[:4])}" if problems else ""))

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
