# =============================================================================
# eco_repeaters.py  Split points for repeaters on long routed nets
# =============================================================================

# The ECO stage's repair can resize the driver of a net over its slew limit
# but buffers only along an estimate from the pins, and most of the nets
# that stay over the limit after the detailed route are routes far longer
# than their pins' spread (run 22: coef_path/net4321 ran 3,027 um between
# pins 703 um apart, at 1.37 ns at ss behind a buf_16). This script reads
# the routed wires of the nets named in ECO_REPEATER_NETS, finds for each
# the wire path from its driver to its farthest load, and writes points at
# equal steps of at most ECO_REPEATER_LENGTH along that path, for a chain of
# repeaters, and which loads each repeater takes over.
#
# Environment: ECO_REPEATER_ODB (database), ECO_REPEATER_NETS (file, one net
# name a line), ECO_REPEATER_LENGTH (um; shorter paths are left alone),
# ECO_REPEATER_COUNT (if not empty, that many repeaters at equal steps on
# every path instead), ECO_REPEATER_OUT (file written). Each net that gets repeaters takes a line
# "net<TAB>name<TAB>path_um", then one line "repeater<TAB>x<TAB>y" (database
# units) for each repeater from the driver on, and one line
# "load<TAB>k<TAB>instance<TAB>pin" for each load that moves to the output
# of repeater k (from 1). A net that cannot be read stops the script with
# an error.

import heapq
import math
import os
import sys

import odb

def wire_graph(wire):
    """Nodes (layer, x, y) and edges with lengths in DBU. The detailed
    router writes each piece of wire as a path of its own, so the pieces are
    joined where they meet: at equal points on a layer, at vias, and where a
    piece ends on another one's run."""
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    at_id = {}
    segments = []
    vias = []
    terms = {}
    layer = None
    prev = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            layer = dec.getLayer().getName()
            prev = None
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            jid = dec.getJunctionValue()
            if jid not in at_id:
                raise RuntimeError("junction to unknown point %d" % jid)
            prev = at_id[jid]
            layer = dec.getLayer().getName() if dec.getLayer() else prev[0]
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            xy = dec.getPoint() if op == odb.dbWireDecoder.POINT else dec.getPoint_ext()
            node = (layer, xy[0], xy[1])
            at_id[dec.getJunctionId()] = node
            if prev is not None and prev != node:
                segments.append((prev, node))
            prev = node
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = dec.getVia() if op == odb.dbWireDecoder.VIA else dec.getTechVia()
            if prev is None:
                raise RuntimeError("via without a point before it")
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if prev[0] == bottom else bottom
            node = (layer, prev[1], prev[2])
            at_id[dec.getJunctionId()] = node
            vias.append((prev, node))
            prev = node
        elif op == odb.dbWireDecoder.ITERM:
            if prev is not None:
                terms[dec.getITerm().getId()] = prev
        elif op in (odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RECT, odb.dbWireDecoder.RULE):
            pass
        else:
            raise RuntimeError("unknown wire opcode %d" % op)
    nodes = set()
    for a, b in segments + vias:
        nodes.add(a)
        nodes.add(b)
    by_layer = {}
    for node in nodes:
        by_layer.setdefault(node[0], []).append(node)
    edges = {}

    def link(a, b):
        length = abs(a[1] - b[1]) + abs(a[2] - b[2])
        edges.setdefault(a, []).append((b, length))
        edges.setdefault(b, []).append((a, length))

    for a, b in segments:
        # Every node on the run of this piece splits it
        on = [n for n in by_layer[a[0]]
              if min(a[1], b[1]) <= n[1] <= max(a[1], b[1]) and min(a[2], b[2]) <= n[2] <= max(a[2], b[2])
              and (a[1] == b[1] or a[2] == b[2])]
        on.sort(key=lambda n: abs(n[1] - a[1]) + abs(n[2] - a[2]))
        for first, second in zip(on, on[1:]):
            link(first, second)
    for a, b in vias:
        link(a, b)
    point = {node: (node[1], node[2]) for node in nodes}
    return point, edges, terms


def pin_shapes(term):
    """The pin's shapes in the block: (layer name, rectangle)"""
    return [(layer.getName(), rect) for layer, rect in term.getGeometries() if layer is not None]


def join_pins(net, point, edges, terms):
    """A node for each pin of the net, joined to every wire node on its
    shapes: the router joins pieces of wire through a pin's metal (the
    diodes of the antenna repair are reached one from the next like that).
    A pin with no node on its shapes is joined to the nearest node."""
    pins = {}
    for term in net.getITerms():
        pin = ("pin", term.getId(), 0)
        pins[term.getId()] = pin
        point[pin] = ((term.getBBox().xMin() + term.getBBox().xMax()) // 2,
                      (term.getBBox().yMin() + term.getBBox().yMax()) // 2)
        joined = set()
        if term.getId() in terms:
            joined.add(terms[term.getId()])
        for layer, rect in pin_shapes(term):
            for node in list(edges):
                if node[0] == layer and rect.xMin() <= node[1] <= rect.xMax() and rect.yMin() <= node[2] <= rect.yMax():
                    joined.add(node)
        if not joined:
            box = term.getBBox()
            best = None
            for node in list(edges):
                if node[0] == "pin":
                    continue
                dx = max(box.xMin() - node[1], 0, node[1] - box.xMax())
                dy = max(box.yMin() - node[2], 0, node[2] - box.yMax())
                if best is None or dx + dy < best[0]:
                    best = (dx + dy, node)
            if best is None:
                raise RuntimeError("no wire point for a pin")
            joined.add(best[1])
        for node in joined:
            edges.setdefault(pin, []).append((node, 0))
            edges.setdefault(node, []).append((pin, 0))
    return pins


def split(net, segment, fixed):
    wire = net.getWire()
    if wire is None:
        return None, "no wire"
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    if len(drivers) != 1 or len(list(net.getBTerms())) > 0:
        return None, "not one cell driver"
    point, edges, terms = wire_graph(wire)
    pins = join_pins(net, point, edges, terms)
    source = pins[drivers[0].getId()]
    dist = {source: 0}
    parent = {source: None}
    heap = [(0, source)]
    while heap:
        d, node = heapq.heappop(heap)
        if d > dist[node]:
            continue
        for other, length in edges.get(node, []):
            if other not in dist or d + length < dist[other]:
                dist[other] = d + length
                parent[other] = node
                heapq.heappush(heap, (d + length, other))
    loads = []
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        node = pins[term.getId()]
        if node not in dist:
            return None, "load %s/%s not connected" % (term.getInst().getName(), term.getMTerm().getName())
        loads.append((term, node))
    if not loads:
        return None, "no load"
    far = max(loads, key=lambda item: dist[item[1]])[1]
    length = dist[far]
    count = int(math.ceil(length / segment)) - 1 if fixed is None else fixed
    if count < 1 or length == 0:
        return None, "path %.0f um" % (length / 1000.0)
    # The main path from the driver to the farthest load, and the points at
    # equal steps along it; each point lies on the edge from up to node.
    path = []
    walk = far
    while walk is not None:
        path.append(walk)
        walk = parent[walk]
    path.reverse()
    points = []
    step = length / (count + 1)
    index = 1
    for k in range(1, count + 1):
        target = step * k
        while dist[path[index]] < target:
            index += 1
        up, node = path[index - 1], path[index]
        (x0, y0), (x1, y1) = point[up], point[node]
        share = (target - dist[up]) / max(dist[node] - dist[up], 1)
        points.append((int(round(x0 + (x1 - x0) * share)), int(round(y0 + (y1 - y0) * share)), node))
    # Each load goes to the last repeater on its path from the driver (0:
    # it stays on the driver)
    marks = {node: k + 1 for k, (_, _, node) in enumerate(points)}
    moved = []
    for term, load_node in loads:
        walk = load_node
        owner = 0
        while walk is not None:
            if walk in marks:
                owner = marks[walk]
                break
            walk = parent[walk]
        moved.append((owner, term))
    return (length, [(x, y) for x, y, _ in points], moved), None


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_REPEATER_ODB"])
    block = db.getChip().getBlock()
    segment = float(os.environ["ECO_REPEATER_LENGTH"]) * 1000
    fixed = int(os.environ["ECO_REPEATER_COUNT"]) if os.environ.get("ECO_REPEATER_COUNT") else None
    with open(os.environ["ECO_REPEATER_NETS"]) as handle:
        names = [line.rstrip("\n") for line in handle if line.strip()]
    out = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise RuntimeError("no net %s" % name)
        result, reason = split(net, segment, fixed)
        if result is None:
            print("eco_repeaters: %s left alone: %s" % (name, reason))
            continue
        length, points, moved = result
        print("eco_repeaters: %s path %.0f um, %d repeaters at %s" % (
            name, length / 1000.0, len(points),
            ", ".join("(%.1f, %.1f)" % (x / 1000.0, y / 1000.0) for x, y in points)))
        out.append("net\t%s\t%.1f" % (name, length / 1000.0))
        for x, y in points:
            out.append("repeater\t%d\t%d" % (x, y))
        for owner, term in moved:
            if owner:
                out.append("load\t%d\t%s\t%s" % (owner, term.getInst().getName(), term.getMTerm().getName()))
    with open(os.environ["ECO_REPEATER_OUT"], "w") as handle:
        handle.write("\n".join(out) + ("\n" if out else ""))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a net that cannot be read stops the stage
        print("eco_repeaters: error: %s" % error)
        sys.exit(1)
