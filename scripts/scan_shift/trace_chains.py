#!/usr/bin/env python3
# =============================================================================
# trace_chains.py  Scan chains traced through a gate netlist
# =============================================================================

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cells  # noqa: E402

TOP = "parowan_ec"
CHAINS = 8
RING_CHAINS = (7,)
CLOCKS = ("clk", "ring_clk")
SCAN_ENABLE = "scan_en"
SYNC_FIRST = "*meta*"
STEP_LIMIT = 100000

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")


class TraceError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

def net_name(tokens, position):
    """One net reference: a name, an escaped name or a bit select."""
    token = tokens[position]
    if token.startswith("\\"):
        name = token[1:]
        if not SIMPLE.fullmatch(name):
            name = token
    elif SIMPLE.fullmatch(token) or "'" in token:
        name = token
    else:
        raise TraceError(f"unexpected {token!r} in a connection")
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def connection(tokens, position):
    """A connection expression as a list of bit nets, most significant first."""
    if tokens[position] == ")":
        return [], position
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            name, position = net_name(tokens, position)
            bits.append(name)
        return bits, position + 1
    name, position = net_name(tokens, position)
    return [name], position


class Netlist:
    def __init__(self, path):
        text = strip_comments(Path(path).read_text(errors="replace"))
        tokens = TOKEN.findall(text)
        try:
            start = next(index for index in range(len(tokens) - 1)
                         if tokens[index] == "module" and tokens[index + 1] == TOP)
        except StopIteration:
            raise TraceError(f"no module {TOP} in {path}") from None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.read_body(tokens, start)

    def read_body(self, tokens, position):
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < len(tokens) and tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position = self.declaration(tokens, position)
            elif keyword == "assign":
                left, position = net_name(tokens, position + 1)
                if tokens[position] != "=":
                    raise TraceError("an assign statement with more than one bit on its left")
                right, position = net_name(tokens, position + 1)
                self.assigns.append((left, right))
                if tokens[position] != ";":
                    raise TraceError(f"an assign statement to {left} is not a plain alias")
                position += 1
            else:
                position = self.instance(tokens, position)
        if position >= len(tokens):
            raise TraceError(f"module {TOP} has no endmodule")

    def declaration(self, tokens, position):
        direction = tokens[position]
        position += 1
        msb = lsb = None
        if tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
        while tokens[position] != ";":
            if tokens[position] != ",":
                name, position = net_name(tokens, position)
                if direction != "wire":
                    self.ports[name] = (direction, msb, lsb)
                continue
            position += 1
        return position + 1

    def instance(self, tokens, position):
        cell = tokens[position]
        name = tokens[position + 1]
        name = name[1:] if name.startswith("\\") else name
        position += 2
        if tokens[position] != "(":
            raise TraceError(f"cannot read the instance {name} of {cell}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise TraceError(f"instance {name} of {cell} connects by order, not by name")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise TraceError(f"cannot read pin {pin} of instance {name}")
            bits, position = connection(tokens, position + 3)
            if tokens[position] != ")":
                raise TraceError(f"cannot read pin {pin} of instance {name}")
            pins[pin] = bits
            position += 1
        if tokens[position + 1] != ";":
            raise TraceError(f"instance {name} of {cell} is not closed")
        self.instances[name] = (cell, pins)
        return position + 2

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# =============================================================================
# Cells
# =============================================================================

class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs = set()
        self.outputs = {}
        self.clock = None
        self.falling = False
        self.scan_pin = None
        self.gate_clock = None
        self.state = None
        self.state_inverse = None
        for pin in group.find("pin"):
            for pin_name in pin.arguments:
                direction = pin.attributes.get("direction")
                if direction == "input":
                    self.inputs.add(pin_name)
                    if pin.attributes.get("nextstate_type") == "scan_in":
                        self.scan_pin = pin_name
                    if pin.attributes.get("clock_gate_clock_pin") == "true":
                        self.gate_clock = pin_name
                elif direction in ("output", "inout"):
                    self.outputs[pin_name] = pin.attributes.get("function", "")
        for ff in group.find("ff"):
            clocked_on = ff.attributes.get("clocked_on", "").strip().strip("()").strip()
            self.falling = clocked_on.startswith("!")
            self.clock = clocked_on.lstrip("!").strip()
            if self.scan_pin is None and "SCD" in self.inputs:
                self.scan_pin = "SCD"
            self.state = ff.arguments[0]
            self.state_inverse = ff.arguments[1]

    @property
    def is_flop(self):
        return self.clock is not None

    def follows(self):
        """(input, inverting) for a buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = next(iter(self.inputs))
        function = next(iter(self.outputs.values())).replace(" ", "").strip("()")
        if function == source:
            return source, False
        if function in (f"!{source}", f"{source}'"):
            return source, True
        return None

    def output_pin(self, inverse):
        wanted = self.state_inverse if inverse else self.state
        for pin, function in self.outputs.items():
            if function.replace(" ", "").strip("()") == wanted:
                return pin
        return None


def read_cells(liberty, used):
    texts = make_cells.cell_texts(Path(liberty).read_text(errors="replace"))
    cells = {}
    for name in used:
        if name in texts:
            cells[name] = Cell(make_cells.parse_group(texts[name]))
    return cells


# =============================================================================
# Connectivity
# =============================================================================

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        for name, port in netlist.ports.items():
            for bit in netlist.port_bits(name):
                side = self.drivers if port[0] == "input" else self.loads
                side.setdefault(self.find(bit), []).append(("port", bit))
        for left, right in netlist.assigns:
            if "'" in right:
                self.drivers.setdefault(self.find(left), []).append(("constant", right))
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            for pin, bits in pins.items():
                for bit in bits:
                    if "'" in bit:
                        continue
                    net = self.find(bit)
                    if cell is None:
                        continue
                    if pin in cell.outputs:
                        self.drivers.setdefault(net, []).append((instance, pin))
                    elif pin in cell.inputs:
                        self.loads.setdefault(net, []).append((instance, pin))

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[right] = left

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1 or "'" in bits[0]:
            return None
        return self.find(bits[0])

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def source(self, net):
        """The driver behind buffers and inverters, with the inversion count."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            instance, pin = drivers[0]
            if instance in ("port", "constant"):
                return drivers[0], inverted
            follows = self.cell(instance).follows()
            if follows is None:
                return drivers[0], inverted
            inverted ^= follows[1]
            net = self.pin_net(instance, follows[0])
            if net is None:
                return drivers[0], inverted
        return None, inverted

    def clock_of(self, instance):
        """Clock port of a flop through the tree and its clock gates, and its edge."""
        cell = self.cell(instance)
        net = self.pin_net(instance, cell.clock)
        falling = cell.falling
        for _ in range(64):
            if net is None:
                return None, falling
            driver, inverted = self.source(net)
            falling ^= inverted
            if driver is None:
                return None, falling
            if driver[0] == "port":
                return driver[1], falling
            if driver[0] == "constant":
                return None, falling
            gate = self.cell(driver[0])
            if gate.gate_clock is None:
                return None, falling
            net = self.pin_net(driver[0], gate.gate_clock)
        return None, falling

    def scan_successors(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and
        inverters, each with its inversion and the nets on its way."""
        found = []
        pending = [(net, False, [net])]
        seen = set()
        while pending:
            net, inverted, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                instance, pin = load
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append((load, inverted, path))
                    continue
                cell = self.cell(instance)
                if cell.is_flop and pin == cell.scan_pin:
                    found.append((load, inverted, path))
                    continue
                follows = cell.follows()
                if follows is not None and follows[0] == pin:
                    following = self.pin_net(instance, next(iter(cell.outputs)))
                    if following is not None:
                        pending.append((following, inverted ^ follows[1], path + [following]))
        return found


# =============================================================================
# Chains
# =============================================================================

def trace(graph, chain, problems):
    """Flops of one chain from scan_in to scan_out, in shift order."""
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    net = graph.find(start)
    flops = []
    inverted = False
    visited = set()
    for _ in range(STEP_LIMIT):
        found = graph.scan_successors(net)
        where = flops[-1] if flops else start
        if not found:
            problems.append(f"chain {chain}: the scan path ends after {where} without reaching {end}")
            return flops, inverted, False
        if len(found) > 1:
            names = ", ".join(load[0] if load[0] != "port" else load[1] for load, _, _ in found)
            problems.append(f"chain {chain}: the scan path branches after {where} to {names}")
            return flops, inverted, False
        (instance, pin), flipped, path = found[0]
        inverted ^= flipped
        for each in path:
            drivers = graph.drivers.get(each, [])
            if len(drivers) > 1:
                names = ", ".join(f"{driver[0]} {driver[1]}" for driver in drivers)
                problems.append(f"chain {chain}: net {each} after {where} has {len(drivers)} drivers ({names})")
        if instance == "port":
            if pin != end:
                problems.append(f"chain {chain}: the scan path from {start} ends at {pin}, not at {end}")
                return flops, inverted, False
            return flops, inverted, True
        if instance in visited:
            problems.append(f"chain {chain}: the scan path returns to {instance}")
            return flops, inverted, False
        visited.add(instance)
        flops.append(instance)
        cell = graph.cell(instance)
        output = cell.output_pin(False)
        net = graph.pin_net(instance, output) if output else None
        if net is None:
            output = cell.output_pin(True)
            net = graph.pin_net(instance, output) if output else None
            inverted ^= True
        if net is None:
            problems.append(f"chain {chain}: flop {instance} has no connected output")
            return flops, inverted, False
    problems.append(f"chain {chain}: more than {STEP_LIMIT} flops")
    return flops, inverted, False


def first_stages(graph, domains, pattern):
    """Synchronizer first stages by the RTL's name or by their structure."""
    found = {}
    for instance, (cell_name, _) in graph.netlist.instances.items():
        cell = graph.cells.get(cell_name)
        if cell is None or not cell.is_flop:
            continue
        if fnmatch.fnmatchcase(instance, pattern):
            found[instance] = "name"
            continue
        net = graph.pin_net(instance, "D")
        if net is None:
            continue
        driver, _ = graph.source(net)
        if driver is None or driver[0] == "port":
            continue
        foreign = driver[0] == "constant"
        if not foreign:
            source_cell = graph.cell(driver[0])
            if source_cell.outputs.get(driver[1]) in ("0", "1"):
                foreign = True
            elif source_cell.is_flop:
                foreign = domains.get(driver[0]) not in (None, domains.get(instance))
        if not foreign:
            continue
        output = graph.pin_net(instance, cell.output_pin(False) or "Q")
        loads = graph.loads.get(output, []) if output else []
        data = [load for load in loads if load[0] != "port" and load[1] == "D"
                and graph.cell(load[0]).is_flop and domains.get(load[0]) == domains.get(instance)]
        if data:
            found[instance] = "structure"
    return found


def second_stage(graph, instance):
    """The flops that a first stage feeds on D, behind buffers."""
    cell = graph.cell(instance)
    net = graph.pin_net(instance, cell.output_pin(False) or "Q")
    if net is None:
        return set()
    targets = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in graph.loads.get(net, []):
            if load[0] == "port":
                continue
            load_cell = graph.cell(load[0])
            if load_cell.is_flop and load[1] != load_cell.scan_pin:
                targets.add(load[0])
            follows = load_cell.follows()
            if follows is not None and follows[0] == load[1]:
                following = graph.pin_net(load[0], next(iter(load_cell.outputs)))
                if following is not None:
                    pending.append(following)
    return targets


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=f"Trace the scan chains of a flat {TOP} netlist.")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("report", help="JSON file with the traced chains")
    parser.add_argument("--sync-first", default=SYNC_FIRST,
                        help="instance pattern of synchronizer first stages")
    arguments = parser.parse_args()

    problems = []
    try:
        netlist = Netlist(arguments.netlist)
        for name, direction in (("scan_in", "input"), ("scan_out", "output"), (SCAN_ENABLE, "input")):
            if netlist.ports.get(name, ("",))[0] != direction:
                raise TraceError(f"{TOP} has no {direction} {name}")
        used = {cell for cell, _ in netlist.instances.values()}
        cells = read_cells(arguments.liberty, used)
        missing = sorted(name for name in used if name not in cells and name.startswith("sky130_fd_sc_"))
        if missing:
            raise TraceError(f"cells without a Liberty view: {', '.join(missing)}")
        graph = Graph(netlist, cells)
    except (TraceError, OSError, IndexError, KeyError, ValueError, make_cells.ModelError) as error:
        print(f"FAIL scan_shift: trace: {error}")
        Path(arguments.report).write_text(json.dumps({"chains": []}))
        return 1

    flops = [name for name, (cell, _) in netlist.instances.items()
             if cell in cells and cells[cell].is_flop]
    domains = {}
    edges = {}
    for instance in flops:
        domains[instance], edges[instance] = graph.clock_of(instance)

    # -------------------------------------------------------------------------
    # Chains
    # -------------------------------------------------------------------------

    chains = []
    member = {}
    for chain in range(CHAINS):
        expected = "ring_clk" if chain in RING_CHAINS else "clk"
        found = []
        walk, inverted, complete = trace(graph, chain, found)
        problems.extend(found)
        clocks = sorted({str(domains[flop]) for flop in walk})
        falling = sum(1 for flop in walk if edges[flop])
        for position, flop in enumerate(walk):
            member[flop] = (chain, position)
        chains.append({"chain": chain, "clock": expected, "flops": len(walk) if complete else 0,
                       "inverting": inverted, "clocks": clocks, "falling": falling,
                       "first": walk[0] if walk else None, "last": walk[-1] if walk else None})
        if not complete:
            continue
        if not walk:
            problems.append(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")
            continue
        if clocks != [expected]:
            problems.append(f"chain {chain}: flops on {' and '.join(clocks)}, the chain is timed on {expected}")
        if falling:
            problems.append(f"chain {chain}: {falling} flops on the falling edge")
        print(f"scan_shift: chain {chain} traced, {len(walk)} flops on {', '.join(clocks)}"
              f"{', inverting' if inverted else ''}, first {walk[0]}, last {walk[-1]}")

    # -------------------------------------------------------------------------
    # Flops outside the chains and scan enables
    # -------------------------------------------------------------------------

    outside = [flop for flop in flops if flop not in member]
    if outside:
        problems.append(f"{len(outside)} flops in no chain, among them {', '.join(sorted(outside)[:5])}")
    unclocked = [flop for flop in flops if domains[flop] not in CLOCKS]
    if unclocked:
        problems.append(f"{len(unclocked)} flops clocked from neither clk nor ring_clk, among them "
                        f"{', '.join(sorted(unclocked)[:5])}")
    wrong_enable = []
    for flop in member:
        net = graph.pin_net(flop, "SCE")
        driver, inverted = graph.source(net) if net else (None, False)
        if driver != ("port", SCAN_ENABLE) or inverted:
            wrong_enable.append(flop)
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} chain flops whose SCE does not follow {SCAN_ENABLE}, among them "
                        f"{', '.join(sorted(wrong_enable)[:5])}")
    print(f"scan_shift: {len(member)} of {len(flops)} flops in the chains, "
          f"{len(member) - len(wrong_enable)} with SCE from {SCAN_ENABLE}")

    # -------------------------------------------------------------------------
    # Synchronizer first stages
    # -------------------------------------------------------------------------

    stages = first_stages(graph, domains, arguments.sync_first)
    if not stages:
        problems.append(f"no synchronizer first stage found by the pattern {arguments.sync_first} or by structure")
    ends = 0
    paired = 0
    for instance in sorted(stages):
        if instance not in member:
            continue
        chain, position = member[instance]
        walk_length = chains[chain]["flops"]
        seconds = second_stage(graph, instance)
        if position == walk_length - 1:
            ends += 1
            problems.append(f"chain {chain} ends on the synchronizer first stage {instance}")
            continue
        following = None
        for flop, (other, other_position) in member.items():
            if other == chain and other_position == position + 1:
                following = flop
                break
        if following in seconds:
            paired += 1
        else:
            problems.append(f"chain {chain}: the synchronizer first stage {instance} shifts into {following}, "
                            f"not into its second stage")
    print(f"scan_shift: {len(stages)} synchronizer first stages "
          f"({sum(1 for how in stages.values() if how == 'name')} by name, "
          f"{sum(1 for how in stages.values() if how == 'structure')} by structure), "
          f"{paired} shifting into their own second stage, {ends} ending a chain")
    mixed = [entry["chain"] for entry in chains if len(entry["clocks"]) > 1]
    print(f"scan_shift: {len(mixed)} chains mixing clk and ring_clk flops")

    # -------------------------------------------------------------------------
    # Verdict
    # -------------------------------------------------------------------------

    Path(arguments.report).write_text(json.dumps({"chains": chains, "first_stages": sorted(stages)}, indent=1))
    for problem in problems:
        print(f"FAIL scan_shift: {problem}")
    if problems:
        return 1
    print(f"PASS scan_shift: trace of {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
