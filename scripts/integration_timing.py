#!/usr/bin/env python3
# =============================================================================
# integration_timing.py  Port timing table of the hand-off models
# =============================================================================

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

CORNERS = ["ss", "tt", "ff"]

# Port groups of the interface, each with its inputs and outputs
GROUPS = [
    ("Transmit stream", ["tx_valid", "tx_line*", "tx_data*"], ["tx_ready"]),
    ("Receive stream", ["rx_valid", "rx_line*", "rx_data*"], ["rx_ready"]),
    ("Residual stream", ["res_ready"], ["res_valid", "res_line*", "res_data*"]),
    ("Register ring", ["ring_in_*"], ["ring_out_*"]),
    ("Scan", ["scan_in*"], ["scan_out*"]),
    ("Reset", ["rst_n", "ring_rst_n"], []),
]

# Rows of the specification's budget table that hold a group's figure
BUDGET_ROWS = {
    ("Transmit stream", "setup"): "Transmit input to first register",
    ("Receive stream", "setup"): "Receive input to first register",
    ("Residual stream", "output"): "Residual register to output",
    ("Register ring", "setup"): "Ring input and output",
    ("Register ring", "output"): "Ring input and output",
}


def fail(message):
    print(f"integration_timing: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Liberty model
# =============================================================================

def blocks(text, keyword):
    """(argument, body) of every 'keyword(argument) { body }' in text, braces matched."""
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            fail(f"unbalanced braces after {keyword}({match[1]})")
        found.append((match[1].strip().strip('"'), text[match.end():index - 1]))
    return found


def numbers(body, name):
    match = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', body)
    if not match:
        return None
    return [float(value) for value in match[1].split(",")]


def at_load(body, kind, load):
    """The table's value at the load, by linear interpolation on index_1."""
    for argument, table in blocks(body, kind):
        values = numbers(table, "values")
        index = numbers(table, "index_1")
        if values is None:
            fail(f"{kind} without values")
        if argument == "scalar" or index is None:
            return values[0]
        if len(index) != len(values):
            fail(f"{kind} has {len(index)} loads and {len(values)} values")
        upper = next((i for i, x in enumerate(index) if x >= load), len(index) - 1)
        upper = max(upper, 1)
        x0, x1, y0, y1 = index[upper - 1], index[upper], values[upper - 1], values[upper]
        return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return None


def read_model(path, load):
    text = path.read_text()
    library = re.search(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cells = blocks(text, "cell")
    if not library or len(cells) != 1:
        fail(f"{path} is no one-cell Liberty model")
    pins = {}
    for name, body in blocks(cells[0][1], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = {}
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                fail(f"{path}: pin {name} has a timing group without a type")
            kind = kind[1]
            if kind in ("setup_rising", "hold_rising"):
                values = [at_load(timing, side, load) for side in ("rise_constraint", "fall_constraint")]
            elif kind in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                values = [at_load(timing, side, load) for side in ("cell_rise", "cell_fall")]
            else:
                fail(f"{path}: pin {name} has a {kind} arc, which this table does not cover")
            if (values[0] is None and "clock_tree" in kind) or values == [None, None]:
                fail(f"{path}: pin {name} has a {kind} arc without values")
            values = [value for value in values if value is not None]
            arcs[kind] = values
        pins[name] = (direction[1] if direction else "", arcs)
    return library[1], pins


# =============================================================================
# Specification and constraints
# =============================================================================

def budget_table(spec):
    """Rows of the first table after the heading '7.2 Budgets', as {label: budget}."""
    lines = spec.read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "7.2 Budgets")
    except StopIteration:
        fail(f"{spec} has no section 7.2 Budgets")
    rules = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())][:3]
    if len(rules) != 3:
        fail(f"{spec}: no table under 7.2 Budgets")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    rows, label = {}, None
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[a:b if i < len(columns) - 1 else None].strip() for i, (a, b) in enumerate(columns)]
        if cells[0]:
            label = cells[0]
            rows[label] = cells[-1]
        elif label and cells[-1]:
            rows[label] = (rows[label] + " " + cells[-1]).strip()
    return rows


def output_load(sdc):
    match = re.search(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", sdc.read_text(), re.M)
    if not match:
        fail(f"{sdc} sets no load on all outputs")
    return float(match[1])


def read_trace(path):
    """{(port or clock:NAME, side): (arcs, loads)} from a views_trace.tcl listing."""
    found = {}
    for line in path.read_text().splitlines():
        match = (re.fullmatch(r"(\S+) (max|min) none()()", line)
                 or re.fullmatch(r"(\S+) (max|min) paths \d+ pins \d+ arcs \{([^}]*)\} loads \{([^}]*)\}", line)
                 or re.fullmatch(r"(clock:\S+) (max|min) register \S+ at [-0-9.]+ arcs \{([^}]*)\} loads \{([^}]*)\}", line))
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        found[match[1], match[2]] = (match[3].split() if match[3] else [], match[4].split() if match[4] else [])
    if not found:
        fail(f"{path} is empty")
    return found


# =============================================================================
# Table
# =============================================================================

def listing(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def matching(pins, patterns, direction):
    names = [name for name, (kind, _) in pins.items() if kind == direction
             and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return sorted(names)


def short(patterns):
    """Bus patterns by the bus's name, other patterns as they are."""
    return ", ".join("``" + re.sub(r"(?<=[a-z0-9])\*$", "", pattern) + "``" for pattern in patterns)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Writes the port timing table of the hand-off models.")
    parser.add_argument("--views", type=Path, required=True, help="folder of parowan_ec_<corner>.lib")
    parser.add_argument("--trace", type=Path, nargs=3, required=True, metavar="TRACE", help="views_trace.tcl listings, ss tt ff")
    parser.add_argument("--spec", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    load = output_load(args.sdc)
    budgets = budget_table(args.spec)
    models, pvts, traces = {}, {}, {}
    for corner, trace in zip(CORNERS, args.trace):
        path = args.views / f"parowan_ec_{corner}.lib"
        if not path.is_file():
            fail(f"{path} is missing")
        library, models[corner] = read_model(path, load)
        pvts[corner] = library.removeprefix("parowan_ec_")
        traces[corner] = read_trace(trace)

    # Clock insertion
    clock_rows, estimates, loaded, port_arcs, port_loads = [], [], [], set(), set()
    for clock in ("clk", "ring_clk"):
        row = [f"``{clock}``"]
        touched_arcs, touched_loads = set(), set()
        for corner in CORNERS:
            arcs = models[corner].get(clock, ("", {}))[1]
            if "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
                fail(f"the {corner} model gives no clock-tree path for {clock}")
            row.append(f"{arcs['min_clock_tree_path'][0]:.2f} to {arcs['max_clock_tree_path'][0]:.2f}")
            for side in ("min", "max"):
                if (f"clock:{clock}", side) not in traces[corner]:
                    fail(f"the {corner} trace has no {side} register of {clock}")
                if corner != "tt":
                    touched_arcs.update(traces[corner][f"clock:{clock}", side][0])
                    touched_loads.update(traces[corner][f"clock:{clock}", side][1])
        if touched_arcs:
            estimates.append(f"``{clock}`` insertion")
            port_arcs.add(clock)
        elif touched_loads:
            loaded.append(f"``{clock}`` insertion")
            port_loads.add(clock)
        clock_rows.append(row)

    # Port figures, the worst port of each group
    rows, covered = [], set()
    for group, inputs, outputs in GROUPS:
        figures = []
        if inputs:
            figures += [("setup", "Setup", "setup_rising", max, inputs, "input", "max"),
                        ("hold", "Hold", "hold_rising", max, inputs, "input", "min")]
        if outputs:
            figures += [("output", "Clock to output, latest", "rising_edge", max, outputs, "output", "max"),
                        ("earliest", "Clock to output, earliest", "rising_edge", min, outputs, "output", "min")]
        shown = ""
        for key, label, kind, pick, patterns, direction, side in figures:
            cells = []
            touched_arcs, touched_loads = False, False
            for corner in CORNERS:
                names = matching(models[corner], patterns, direction)
                if not names:
                    fail(f"the {corner} model has no {direction} of {group}")
                covered.update(names)
                values = {name: pick(models[corner][name][1][kind]) for name in names if kind in models[corner][name][1]}
                if not values:
                    cells.append("none")
                    continue
                figure = pick(values.values())
                cells.append(f"{figure:.2f}")
                if corner == "tt":
                    continue
                for name in values:
                    if (name, side) not in traces[corner]:
                        fail(f"the {corner} trace has no {side} line for {name}")
                    arcs, loads = traces[corner][name, side]
                    if arcs:
                        port_arcs.add(name)
                    elif loads:
                        port_loads.add(name)
                    if values[name] == figure:
                        touched_arcs |= bool(arcs)
                        touched_loads |= bool(loads)
            if touched_arcs:
                estimates.append(f"{group.lower()} {label.lower()}")
            elif touched_loads:
                loaded.append(f"{group.lower()} {label.lower()}")
            if all(cell == "none" for cell in cells):
                continue
            row_label = BUDGET_ROWS.get((group, key))
            if row_label:
                budget = next((value for name, value in budgets.items() if name.startswith(row_label)), None)
                if budget is None or not re.fullmatch(r"[0-9.]+ ns", budget):
                    fail(f"the specification's budget table has no row '{row_label}' in ns")
                budget = budget.removesuffix(" ns")
            else:
                budget = "not given"
            ports = short(patterns)
            rows.append([group, ports if ports != shown else "", label, budget] + cells)
            shown = ports

    # Every timed pin of the model is in a group, and every other input is a
    # clock, a supply or held constant by the constraints.
    held = set()
    constant = set(re.findall(r"^set_case_analysis\s+[01]\s+\[get_ports\s+(\w+)\]", args.sdc.read_text(), re.M))
    for corner in CORNERS:
        timed = {name for name, (_, arcs) in models[corner].items()
                 if any(kind in arcs for kind in ("setup_rising", "hold_rising", "rising_edge"))}
        if timed - covered:
            fail(f"the {corner} model times {', '.join(sorted(timed - covered))}, which no group holds")
        untimed = {name for name, (_, arcs) in models[corner].items()
                   if not arcs and name not in ("VPWR", "VGND")}
        if untimed - constant:
            fail(f"the {corner} model gives no arc for {', '.join(sorted(untimed - constant))}")
        held.update(untimed)

    def ports(names):
        return listing([f"``{name}``" for name in sorted(names)])

    def setting(figures):
        if not figures:
            return ""
        return f", and so {'is' if len(figures) == 1 else 'are'} the {listing(figures)} figure{'s' * (len(figures) > 1)} of the table"

    if port_arcs:
        sram_text = (f"At the slow and fast corners the paths of {ports(port_arcs)} pass through an SRAM, whose "
                     f"typical view stands in at every corner, so their figures in the models are estimates "
                     f"there{setting(estimates)}.")
    else:
        sram_text = ("No path behind the port figures of the models passes through an SRAM, so none of them "
                     "rests on the SRAM's timing arcs, whose typical view stands in at every corner.")
    if port_loads - port_arcs:
        sram_text += (f" The paths of {ports(port_loads - port_arcs)} pass nets that also reach SRAM pins, whose "
                      f"capacitance comes from the same typical view, so at the slow and fast corners their "
                      f"figures are estimates to that extent{setting(loaded)}.")

    columns = [pvts[corner] for corner in CORNERS]
    names = listing([f"``parowan_ec_{corner}.lib``" for corner in CORNERS])
    paragraphs = [
        f"The figures below are read from the Liberty models {names} of the hand-off views. Setup and hold "
        f"are the constraints of the models at an input, and clock to output is their delay into the output "
        f"load of the functional constraints ({load * 1000:.0f} fF). Each figure, in ns, is that of the worst "
        f"port of its group and counts from the rising edge at the block's clock pin, so it contains the "
        f"clock tree inside the block. The models give the insertion delay of that tree as the earliest "
        f"and the latest arrival at a register, listed in the following table in ns.",
        table(["Clock"] + columns, clock_rows),
        "The budgets of the specification (section 7.2) count from the mean clock arrival at the block's "
        "registers instead. A setup figure meets its budget when it is no more than the budget less the mean "
        "insertion delay, and a latest clock to output when it is no more than the budget plus that delay. "
        "The views check of ``make views`` puts the mean in the middle of the range above and times every "
        "port under an empty top level at each corner. The port figures are given in the following table, "
        "beside the budget that the specification gives for the group.",
        table(["Port group", "Ports", "Figure", "Budget"] + columns, rows),
        "The specification gives no budget for hold, for the ready signals, for the scan ports or for the "
        "resets, whose external delays and wire bounds are set by the functional constraints. "
        + (f"The models give no arc for {listing([f'``{name}``' for name in sorted(held)])}, which the "
           f"functional constraints hold constant." if held else ""),
        sram_text,
    ]
    banner = "=" * 75
    text = "\n".join([
        f".. {banner}",
        ".. integration_timing.rst  Port timing of the hand-off models",
        f".. {banner}",
        "",
        ".. Generated by scripts/integration_timing.py from the Liberty models of the",
        ".. hand-off views. Edit the generator, not this file.",
        "",
    ]) + "\n" + "\n\n".join(part if part.startswith("=") else textwrap.fill(part.strip(), 79)
                            for part in paragraphs) + "\n"
    args.out.write_text(text)
    print(f"integration_timing: wrote {args.out}, {len(rows)} rows")


main()
