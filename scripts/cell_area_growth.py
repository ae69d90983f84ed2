# =============================================================================
# cell_area_growth.py  Standard-cell area growth between stage databases
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
import utl
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_file import read_block  # noqa: E402

# Physical cells are left out everywhere: taps, fill, decap, antenna diodes
# and spacers. The flow's stage reports count decap cells, which only the
# global-route stage adds.
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"__(decap|fill|tap|diode)")

BUFFER  = re.compile(r"__(buf|clkbuf|bufinv|bufbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
TIE     = re.compile(r"__conb_\d+$")
LIBRARY = "sky130_fd_sc_hd__"

# Per stage pair, the sum of the parts must equal the change of the totals.
TOLERANCE = 0.01


def fail(message):
    print(f"cell_area_growth: {message}", file=sys.stderr)
    sys.exit(1)


def is_physical(master):
    return (master.getType() in PHYSICAL_TYPES or master.isFiller()
            or PHYSICAL_NAMES.search(master.getName()) is not None)


# =============================================================================
# Databases
# =============================================================================

def read_netlist(netlist, lefs, top):
    for path in [netlist, *lefs]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)

    # Only areas are read, so the missing timing views do not matter.
    design.getLogger().suppressMessage(utl.ORD, 2011)
    design.readVerilog(netlist)
    design.link(top)
    block = design.getBlock()
    if block is None:
        fail(f"{netlist} did not link as {top}")

    # The block belongs to the tech's database, so both are handed back to
    # keep it alive.
    return (tech, design), block


def cells(block):
    """Logic cells of a block by name (master name, area in um2, instance),
    and the area of its decap cells, which the stage reports count."""
    scale = block.getDbUnitsPerMicron() ** 2
    found = {}
    decap = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / scale
        if is_physical(master):
            if "__decap" in master.getName() and master.getType() == "CORE":
                decap += area
            continue
        found[inst.getName()] = (master.getName(), area, inst)
    return found, decap


def reported_area(path):
    """cell_area_um2 of the stage report beside a database, if there is one."""
    report = Path(path).parent / "reports" / (Path(path).stem + ".rpt")
    if not report.is_file():
        return None
    match = re.search(r"^cell_area_um2\s+(\S+)", report.read_text(), re.MULTILINE)
    if not match:
        fail(f"{report} has no cell_area_um2 line")
    return float(match[1])


# =============================================================================
# Causes
# =============================================================================

def drives_clock(inst):
    for term in inst.getITerms():
        net = term.getNet()
        if term.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def new_cause(name, master, inst):
    leaf = name.split("/")[-1]
    if TIE.search(master):
        return "new tie cells"
    if leaf.startswith("clkload"):
        return "new clock dummy loads"
    if drives_clock(inst):
        return "new clock buffers"
    if re.fullmatch(r"hold\d+", leaf):
        return "new hold buffers"
    if re.fullmatch(r"(input|output)\d+", leaf):
        return "new port buffers"
    if BUFFER.search(master):
        return "new repair buffers"
    return "new other cells"


def removed_cause(master):
    if TIE.search(master):
        return "removed tie cells"
    if BUFFER.search(master):
        return "removed buffers"
    return "removed other cells"


def changed_cause(before, after, delta):
    if before.startswith(LIBRARY) and after == LIBRARY + "s" + before[len(LIBRARY):]:
        return "scan flops"
    if delta == 0:
        return "resized, same area"
    return "upsized" if delta > 0 else "downsized"


def signal_nets(block):
    """Signal nets with two or more pins, and the pins on them."""
    nets = pins = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        count = len(net.getITerms()) + len(net.getBTerms())
        if count >= 2:
            nets += 1
            pins += count
    return nets, pins


def compare(before, after):
    parts = defaultdict(lambda: [0, 0.0])
    for name, (master, area, inst) in after.items():
        if name not in before:
            part = parts[new_cause(name, master, inst)]
            part[0] += 1
            part[1] += area
        elif before[name][0] != master:
            delta = area - before[name][1]
            part = parts[changed_cause(before[name][0], master, delta)]
            part[0] += 1
            part[1] += delta
    for name, (master, area, _) in before.items():
        if name not in after:
            part = parts[removed_cause(master)]
            part[0] -= 1
            part[1] -= area
    return parts


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(prog="cell_area_growth.py")
    parser.add_argument("--netlist", help="synthesized netlist, taken as the first stage")
    parser.add_argument("--lef", action="append", default=[], help="LEF for the netlist, in order")
    parser.add_argument("--top", default="parowan_ec")
    parser.add_argument("stages", nargs="+", help="stage databases in flow order")
    options = parser.parse_args()
    if options.netlist and not options.lef:
        fail("a netlist needs its LEF files (--lef)")

    sources = []
    if options.netlist:
        sources.append(("synthesis", None, lambda: read_netlist(options.netlist, options.lef, options.top)))
    for path in options.stages:
        sources.append((Path(path).stem, path, lambda path=path: read_block(path, "cell_area_growth")))

    totals = []
    previous = None
    rows = []
    by_cause = defaultdict(lambda: [0, 0.0])
    for label, path, read in sources:
        handle, block = read()
        current, decap = cells(block)
        total = sum(area for _, area, _ in current.values())

        # The report rounds to 1 um2.
        reported = reported_area(path) if path else None
        if reported is not None and abs(reported - total - decap) > 0.5:
            fail(f"{label}: {total + decap:.1f} um2 of cells and decap, the stage report gives {reported:.0f}")
        totals.append((label, len(current), total, *signal_nets(block), reported))
        if previous is not None:
            parts = compare(previous[1], current)
            change = total - previous[2]
            if abs(sum(area for _, area in parts.values()) - change) > TOLERANCE:
                fail(f"{previous[0]} to {label}: the parts add up to "
                     f"{sum(area for _, area in parts.values()):.3f} um2, the totals differ by {change:.3f} um2")
            for cause in sorted(parts, key=lambda key: -abs(parts[key][1])):
                count, area = parts[cause]
                rows.append((label, cause, count, area))
                by_cause[cause][0] += count
                by_cause[cause][1] += area
        # Only the name, master and area of the previous stage are kept.
        previous = (label, {name: (master, area, None) for name, (master, area, _) in current.items()}, total)
        if isinstance(handle, odb.dbDatabase):
            odb.dbDatabase.destroy(handle)

    start = totals[0][2]
    print(f"{'Stage':22s} {'Cells':>7s} {'Area um2':>12s} {'Growth %':>9s} {'Nets':>7s} {'Pins':>8s} {'Report':>8s}")
    for label, count, total, nets, pins, reported in totals:
        shown = "-" if reported is None else f"{reported:.0f}"
        print(f"{label:22s} {count:7d} {total:12.1f} {100 * (total / start - 1):9.2f} {nets:7d} {pins:8d} {shown:>8s}")
    print()
    print(f"{'Stage':22s} {'Part':26s} {'Cells':>7s} {'Area um2':>12s} {'% of first':>10s}")
    for label, cause, count, area in rows:
        print(f"{label:22s} {cause:26s} {count:+7d} {area:+12.1f} {100 * area / start:+10.2f}")
    print()
    print(f"{'Part, all stages':49s} {'Cells':>7s} {'Area um2':>12s} {'% of first':>10s}")
    for cause in sorted(by_cause, key=lambda key: -by_cause[key][1]):
        count, area = by_cause[cause]
        print(f"{cause:49s} {count:+7d} {area:+12.1f} {100 * area / start:+10.2f}")
    growth = totals[-1][2] - start
    print(f"{'total':49s} {totals[-1][1] - totals[0][1]:+7d} {growth:+12.1f} {100 * growth / start:+10.2f}")


if __name__ == "__main__":
    main()
