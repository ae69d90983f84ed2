#!/usr/bin/env python3
# =============================================================================
# check_coef_path.py  Register stages of the coefficient path
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "coef_path"

SRAM_CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_MODEL = "tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
CELL_BLACKBOXES = "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"
COEF_PATTERN = r"(^|\.)coef_sram\."
ACCUMULATOR_PATTERN = r"(^|\.)accumulator$"
EDGE_LIMIT = 7

# The macro captures the address at edge 1, so its data enter the first
# register after dout0 at edge 2.
SRAM_EDGE = 1

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
    "$sdffce", "$dffsr", "$dffsre", "$ff", "$dlatch", "$adlatch", "$dlatchsr",
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$mux", "$bwmux"}

# Only arcs that carry a value are followed. Selects, enables, addresses and
# comparisons are cut, so control that merely depends on a coefficient (a
# ring read answer or a saturation test) is not taken for a path.
DATA_PORTS = {
    "$mux": ("A", "B"), "$pmux": ("A", "B"), "$bwmux": ("A", "B"), "$bmux": ("A",),
    "$demux": ("A",), "$shift": ("A",), "$shiftx": ("A",), "$shl": ("A",), "$shr": ("A",),
    "$sshl": ("A",), "$sshr": ("A",), "$tribuf": ("A",),
    **{kind: ("A", "B") for kind in ("$and", "$or", "$xor", "$xnor", "$add", "$sub", "$mul",
                                     "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu")},
    **{kind: ("A",) for kind in ("$not", "$buf", "$pos", "$neg", "$macc")},
}
CONTROL_ONLY = {
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover"}
STOPS = {SRAM_CELL, "sky130_fd_sc_hd__sdlclkp_4"}


class CheckError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

def write_netlist(sources, json_path):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    for source in [*sources, SRAM_MODEL, pdk / CELL_BLACKBOXES]:
        if not (ROOT / source).is_file():
            raise CheckError(f"missing file {source}")

    script = "\n".join([
        f"read_verilog -lib {SRAM_MODEL}",
        f"read_verilog -lib {pdk / CELL_BLACKBOXES}",
        f"read_slang --top parowan_ec {' '.join(str(source) for source in sources)}",
        "hierarchy -check -top parowan_ec",
        "proc",
        "flatten",
        f"write_json {json_path}",
    ])
    log = json_path.with_suffix(".log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("missing tool yosys")
    except subprocess.TimeoutExpired:
        raise CheckError(f"Yosys timed out, see {log}")
    if result.returncode != 0:
        raise CheckError(f"Yosys failed, see {log}")


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.edges = defaultdict(list)
        self.drivers = defaultdict(list)
        self.bit_names = {}
        self.bit_driver = {}

        for name, net in sorted(module["netnames"].items(), key=lambda item: item[0].startswith("$")):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_names:
                    self.bit_names[bit] = f"{name}[{index}]"

        # Accumulator registers end every path, so their own feedback is never
        # walked and their inputs are the sinks.
        self.accumulators = defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] not in FLOPS:
                continue
            nets = {self.name(bit).rsplit("[", 1)[0] for bit in self.bits(cell, "Q")}
            for net in nets:
                if re.search(ACCUMULATOR_PATTERN, net):
                    self.accumulators[re.sub(ACCUMULATOR_PATTERN, "", net)].append(name)
                    break
        cut = {name for cells in self.accumulators.values() for name in cells}

        for name, cell in self.cells.items():
            for port in self.outputs(cell):
                for bit in self.bits(cell, port):
                    self.bit_driver[bit] = name

        unknown = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED or kind in STOPS or name in cut:
                continue
            if kind in FLOPS:
                self.add_flop(name, cell)
            elif kind in ("$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"):
                self.add_memory_port(name, cell)
            elif kind in DATA_PORTS:
                self.add_combinational(name, cell)
            elif kind in CONTROL_ONLY:
                continue
            else:
                unknown.add(kind)
        if unknown:
            raise CheckError(f"cell types the check does not know: {', '.join(sorted(unknown))}")

    def bits(self, cell, port):
        return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]

    def pairs(self, cell, source_port, target_port):
        return [(source, target) for source, target
                in zip(cell["connections"][source_port], cell["connections"][target_port])
                if isinstance(source, int) and isinstance(target, int)]

    def inputs(self, cell):
        return [port for port, direction in cell["port_directions"].items() if direction == "input"]

    def outputs(self, cell):
        return [port for port, direction in cell["port_directions"].items() if direction == "output"]

    def connect(self, source, target, weight, cell):
        self.edges[source].append((target, weight))
        self.drivers[target].append((source, weight, cell))

    # -------------------------------------------------------------------------
    # Cell arcs
    # -------------------------------------------------------------------------

    def add_flop(self, name, cell):
        for port in ("D", "AD"):
            if port in cell["connections"]:
                for source, target in self.pairs(cell, port, "Q"):
                    self.connect(source, target, 1, name)

    def add_memory_port(self, name, cell):
        memory = "memory:" + cell["parameters"]["MEMID"]
        if cell["type"].startswith("$memwr"):
            for source in self.bits(cell, "DATA"):
                self.connect(source, memory, 1, name)
        elif cell["type"].startswith("$memrd"):
            clocked = int(cell["parameters"].get("CLK_ENABLE", "0"), 2) != 0
            for target in self.bits(cell, "DATA"):
                self.connect(memory, target, int(clocked), name)

    def add_combinational(self, name, cell):
        output = self.outputs(cell)[0]
        width = len(cell["connections"][output])
        for port in DATA_PORTS[cell["type"]]:
            if port not in cell["connections"]:
                continue
            if cell["type"] in BITWISE and len(cell["connections"][port]) == width:
                for source, target in self.pairs(cell, port, output):
                    self.connect(source, target, 0, name)
            else:
                for source in self.bits(cell, port):
                    for target in self.bits(cell, output):
                        self.connect(source, target, 0, name)

    def name(self, node):
        return self.bit_names.get(node, str(node))


# =============================================================================
# Depth
# =============================================================================

def reachable(start, neighbours):
    seen = set(start)
    queue = deque(start)
    while queue:
        node = queue.popleft()
        for other in neighbours(node):
            if other not in seen:
                seen.add(other)
                queue.append(other)
    return seen


def stage_range(netlist, sources, sinks):
    """Fewest and most register stages from sources to each sink bit."""
    forward = reachable(sources, lambda node: [target for target, _ in netlist.edges[node]])
    backward = reachable([sink for sink in sinks if sink in forward],
                         lambda node: [source for source, _, _ in netlist.drivers[node]])
    nodes = forward & backward

    # topological order, so that a loop on the path is reported, not walked
    pending = {node: sum(1 for source, _, _ in netlist.drivers[node] if source in nodes) for node in nodes}
    order = []
    queue = deque(node for node in nodes if pending[node] == 0)
    while queue:
        node = queue.popleft()
        order.append(node)
        for target, _ in netlist.edges[node]:
            if target in nodes:
                pending[target] -= 1
                if pending[target] == 0:
                    queue.append(target)
    if len(order) != len(nodes):
        looped = sorted(netlist.name(node) for node in nodes if pending[node] > 0)
        raise CheckError(f"the path contains a loop, for example through {', '.join(looped[:4])}")

    fewest = {node: 0 for node in sources if node in nodes}
    most = dict(fewest)
    parent = {}
    for node in order:
        if node not in most:
            continue
        for target, weight in netlist.edges[node]:
            if target in nodes:
                fewest[target] = min(fewest.get(target, 1 << 30), fewest[node] + weight)
                if most[node] + weight > most.get(target, -1):
                    most[target] = most[node] + weight
                    parent[target] = (node, weight)
    return {sink: (fewest[sink], most[sink]) for sink in sinks if sink in most}, parent


def register_chain(netlist, parent, sink):
    """Registers crossed on the longest path into sink, oldest first."""
    names = []
    node = sink
    while node in parent:
        source, weight = parent[node]
        if weight:
            names.append(netlist.name(node).rsplit("[", 1)[0])
        node = source
    return names[::-1]


def address_sources(netlist, bits):
    """Registers and other start points of the whole logic cone in front of bits."""
    registers = set()
    others = set()
    cells = set()
    seen = set()
    queue = deque(bits)
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        name = netlist.bit_driver.get(bit)
        if name is None:
            others.add(netlist.name(bit))
            continue
        cell = netlist.cells[name]
        if cell["type"] in FLOPS:
            registers.add(netlist.name(bit).rsplit("[", 1)[0])
        elif cell["type"] in DATA_PORTS or cell["type"] in CONTROL_ONLY:
            if cell["type"] not in ("$buf", "$pos"):
                cells.add(name)
            queue.extend(bit for port in netlist.inputs(cell) for bit in netlist.bits(cell, port))
        else:
            others.add(f"{name} ({cell['type']})")
    return registers, others, cells


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count the register stages from the coefficient SRAMs "
                                                 "to the filter accumulators.")
    parser.add_argument("sources", nargs="*", help="RTL files in compile order (default: design.json)")
    parser.add_argument("--json", help="use this Yosys JSON netlist instead of elaborating the sources")
    parser.add_argument("--limit", type=int, default=EDGE_LIMIT, help="latest allowed edge")
    arguments = parser.parse_args()

    try:
        if arguments.json:
            json_path = Path(arguments.json)
        else:
            sources = arguments.sources or json.loads((ROOT / "design.json").read_text())["files"]
            WORK.mkdir(parents=True, exist_ok=True)
            json_path = WORK / "parowan_ec.json"
            json_path.unlink(missing_ok=True)
            write_netlist(sources, json_path)
        design = json.loads(json_path.read_text())
        if "parowan_ec" not in design["modules"]:
            raise CheckError(f"no module parowan_ec in {json_path}")
        netlist = Netlist(design["modules"]["parowan_ec"])
        return check(netlist, arguments.limit)
    except CheckError as error:
        print(f"FAIL coef_path: {error}")
        return 1


def check(netlist, limit):
    failed = False

    # -------------------------------------------------------------------------
    # Coefficient SRAMs and accumulators
    # -------------------------------------------------------------------------

    srams = sorted(name for name, cell in netlist.cells.items() if cell["type"] == SRAM_CELL)
    if not srams:
        raise CheckError(f"no instance of {SRAM_CELL}")
    coef_srams = [name for name in srams if re.search(COEF_PATTERN, name)]
    if not coef_srams:
        raise CheckError(f"none of the {len(srams)} SRAM instances matches {COEF_PATTERN}")

    accumulators = netlist.accumulators
    if not accumulators:
        raise CheckError(f"no register matches {ACCUMULATOR_PATTERN}")
    sinks = {}
    for lane, cells in accumulators.items():
        for name in cells:
            cell = netlist.cells[name]
            for port in ("D", "AD"):
                for bit in netlist.bits(cell, port):
                    sinks[bit] = lane

    print(f"coef_path: {len(coef_srams)} coefficient SRAMs of {len(srams)} {SRAM_CELL}, "
          f"{len(accumulators)} accumulators")

    # -------------------------------------------------------------------------
    # Address register at addr0
    # -------------------------------------------------------------------------

    for sram in coef_srams:
        registers, others, cells = address_sources(netlist, netlist.bits(netlist.cells[sram], "addr0"))
        if others or not registers:
            print(f"FAIL coef_path: {sram} addr0 is not driven from registers only "
                  f"({', '.join(sorted(others)) or 'no register found'})")
            failed = True
        else:
            logic = f"through {len(cells)} logic cells" if cells else "directly"
            print(f"coef_path: {sram} addr0 from {', '.join(sorted(registers))} {logic}, edge 0")

    # -------------------------------------------------------------------------
    # Stages from dout0 to the accumulator inputs
    # -------------------------------------------------------------------------

    per_lane = defaultdict(list)
    for sram in coef_srams:
        dout = netlist.bits(netlist.cells[sram], "dout0")
        if not dout:
            raise CheckError(f"{sram} has no dout0 connection")
        ranges, parent = stage_range(netlist, dout, list(sinks))
        reached = defaultdict(list)
        for bit, (low, high) in ranges.items():
            reached[sinks[bit]].append((low, high, bit))
        for lane in accumulators:
            if lane not in reached:
                print(f"FAIL coef_path: {sram} dout0 does not reach {lane}")
                failed = True
                continue
            low = min(entry[0] for entry in reached[lane])
            high, _, bit = max((entry[1], netlist.name(entry[2]), entry[2]) for entry in reached[lane])
            per_lane[lane].append((low, high, register_chain(netlist, parent, bit)))

    worst = None
    for lane in sorted(accumulators, key=lambda text: [int(part) if part.isdigit() else part
                                                        for part in re.split(r"(\d+)", text)]):
        if not per_lane[lane]:
            continue
        low = min(entry[0] for entry in per_lane[lane])
        high, chain = max(((entry[1], entry[2]) for entry in per_lane[lane]), key=lambda entry: entry[0])
        edge = SRAM_EDGE + high
        spread = "" if low == high else f" (shortest path {low} stages)"
        verdict = "PASS" if edge <= limit else "FAIL"
        print(f"{verdict} coef_path: {lane}: {high} register stages after dout0, "
              f"product at the accumulator input at edge {edge}{spread}")
        failed |= edge > limit
        if worst is None or edge > worst[0]:
            worst = (edge, lane, chain)

    if worst is None:
        raise CheckError("no accumulator is reached from a coefficient SRAM")
    edge, lane, chain = worst
    print(f"coef_path: longest path into {lane}: dout0 -> {' -> '.join(chain)} -> accumulator")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} coef_path: worst edge {edge}, limit {limit}")
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
