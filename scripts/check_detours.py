# =============================================================================
# check_detours.py  Routed nets far longer than their pin span
# =============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_file import read_block  # noqa: E402

FACTOR    = 3.0
ALLOWANCE = 500.0


def fail(message):
    print(f"check_detours: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Nets
# =============================================================================

def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_points(net):
    points = []
    for term in net.getITerms():
        found, x, y = term.getAvgXY()
        if not found or not term.getInst().isPlaced():
            fail(f"pin {term.getInst().getName()}/{term.getMTerm().getName()} of {net.getName()} has no place")
        points.append((x, y))
    for port in net.getBTerms():
        if not any(pin.getPlacementStatus() != "NONE" for pin in port.getBPins()):
            fail(f"port {port.getName()} of {net.getName()} is not placed")
        points.append(centre(port.getBBox()))
    return points


def hpwl(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def check(block, factor, allowance):
    scale = block.getDbUnitsPerMicron()
    checked = 0
    detours = []
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = len(net.getITerms()) + len(net.getBTerms())
        if pins < 2:
            continue
        checked += 1
        span = hpwl(pin_points(net)) / scale
        wire = net.getWire()
        if wire is None:
            unrouted.append((net.getName(), pins, span))
            continue
        length = wire.getLength() / scale
        excess = length - (factor * span + allowance)
        if excess > 0:
            detours.append((net.getName(), pins, span, length, excess))
    detours.sort(key=lambda row: -row[4])
    return checked, detours, unrouted


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(prog="check_detours.py")
    parser.add_argument("--factor", type=float, default=FACTOR, help="limit as a multiple of the HPWL")
    parser.add_argument("--allowance", type=float, default=ALLOWANCE, help="length allowed on top, um")
    parser.add_argument("database", help="routed database")
    parser.add_argument("report")
    options = parser.parse_args()
    if not Path(options.report).parent.is_dir():
        fail(f"no folder for {options.report}")

    db, block = read_block(options.database, "check_detours")
    checked, detours, unrouted = check(block, options.factor, options.allowance)
    if checked == 0:
        fail(f"{options.database} holds no signal net with two or more pins")

    names = [row[0] for row in detours + unrouted]
    width = max([len(name) for name in names] + [len("Net")])
    lines = [f"{'Net':{width}s} {'Pins':>6s} {'HPWL um':>10s} {'Routed um':>10s} {'Ratio':>8s} {'Excess um':>10s}"]
    for name, pins, span, length, excess in detours:
        ratio = f"{length / span:8.1f}" if span > 0 else f"{'-':>8s}"
        lines.append(f"{name:{width}s} {pins:6d} {span:10.1f} {length:10.1f} {ratio} {excess:10.1f}")
    for name, pins, span in unrouted:
        lines.append(f"{name:{width}s} {pins:6d} {span:10.1f} {'unrouted':>10s}")

    print(f"{'FAIL' if detours else 'ok  '}  {'detours':24s} {len(detours)} nets over the limit")
    print(f"{'FAIL' if unrouted else 'ok  '}  {'unrouted':24s} {len(unrouted)} signal nets without a wire")

    verdict = "FAIL" if detours or unrouted else "PASS"
    summary = (f"check_detours: {checked} signal nets checked, {len(detours)} listed, {len(unrouted)} unrouted, "
               f"limit {options.factor:g} x HPWL + {options.allowance:g} um: {verdict}")
    lines.append(summary)
    Path(options.report).write_text("\n".join(lines) + "\n")
    print(summary)
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
