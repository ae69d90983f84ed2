#!/usr/bin/env python3
# =============================================================================
# make_cells.py  Zero-delay cell models from a Liberty file
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

POWER_VALUES = {"VPWR": "1'b1", "VPB": "1'b1", "VGND": "1'b0", "VNB": "1'b0"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?|[(){}:;,]|\\\n|\S')


class ModelError(Exception):
    pass


# =============================================================================
# Liberty groups
# =============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_group(text):
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return name, unquote(value)
        if tokens[position] != "(":
            raise ModelError(f"unexpected {tokens[position]!r} after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                child = statement()
                if isinstance(child, Group):
                    group.groups.append(child)
                elif child is not None:
                    group.attributes[child[0]] = child[1]
            position += 1
            return group
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return None

    return statement()


def cell_texts(liberty):
    """Text of every cell group, by cell name."""
    texts = {}
    for start in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', liberty):
        depth = 0
        for index in range(start.end() - 1, len(liberty)):
            if liberty[index] == "{":
                depth += 1
            elif liberty[index] == "}":
                depth -= 1
                if depth == 0:
                    texts[start.group(1)] = liberty[start.start():index + 1]
                    break
        else:
            raise ModelError(f"unterminated cell {start.group(1)}")
    return texts


# =============================================================================
# Boolean functions
# =============================================================================

def expression(text, pins):
    """Liberty function to a Verilog expression over the given names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"~{operand()}"
        elif token == "(":
            result = f"({either()})"
            if take() != ")":
                raise ModelError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in pins:
            result = token
        elif token in POWER_VALUES:
            result = POWER_VALUES[token]
        else:
            raise ModelError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            result = f"~({result})"
        return result

    def both():
        result = operand()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {operand()}"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"{result} ^ {both()}"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {exclusive()}"
        return result

    result = either()
    if position != len(tokens):
        raise ModelError(f"cannot read function {text}")
    return result


def trigger(text, names):
    """Edge event of a clock, clear or preset condition on one pin."""
    found = re.fullmatch(r"\s*\(?\s*(!?)\s*([A-Za-z_]\w*)\s*\)?\s*", text)
    if not found or found.group(2) not in names:
        raise ModelError(f"cannot take an edge of {text}")
    return f"{'negedge' if found.group(1) else 'posedge'} {found.group(2)}"


# =============================================================================
# Cell models
# =============================================================================

def model(cell):
    name = cell.arguments[0]
    pins = {}
    for pin in cell.find("pin"):
        for pin_name in pin.arguments:
            pins[pin_name] = pin
    ports = [pin for pin in pins if pins[pin].attributes.get("direction") in ("input", "output", "inout")]
    internal = [pin for pin in pins if pins[pin].attributes.get("direction") == "internal"]

    # Supply pins are ports only so that netlists that connect them still
    # elaborate. Functions read them as constants.
    supplies = [pin for group in cell.find("pg_pin") for pin in group.arguments]

    lines = [f"module {name} ({', '.join(ports + supplies)});"]
    for pin in ports:
        lines.append(f"  {pins[pin].attributes['direction']} {pin};")
    for pin in supplies:
        lines.append(f"  input {pin};")
    names = set(ports) | set(internal)

    # ------------------------------------------------------------------------
    # Flip-flops and latches
    # ------------------------------------------------------------------------

    for kind in ("ff", "latch"):
        for group in cell.find(kind):
            state, inverse = group.arguments[:2]
            names |= {state, inverse}
            attributes = group.attributes
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if kind == "ff":
                events = [trigger(attributes["clocked_on"], names)]
                load = expression(attributes["next_state"], names)
                assign = "<="
            else:
                events = ["*"]
                load = expression(attributes["data_in"], names)
                assign = "="

            # Only a cell with both clear and preset can hold IQ and IQ_N at
            # the same level, so only there is the inverse a register.
            branches = []
            if clear and preset:
                lines.append(f"  reg {state}, {inverse};")
                levels = {"L": "1'b0", "H": "1'b1"}
                both = f"({expression(clear, names)}) & ({expression(preset, names)})"
                branches.append((both, levels.get(attributes.get("clear_preset_var1"), "1'bx"),
                                 levels.get(attributes.get("clear_preset_var2"), "1'bx")))
            else:
                lines.append(f"  reg {state};")
                lines.append(f"  wire {inverse} = ~{state};")
            for condition, level in ((clear, "1'b0"), (preset, "1'b1")):
                if condition:
                    if kind == "ff":
                        events.append(trigger(condition, names))
                    branches.append((expression(condition, names), level, None))
            if kind == "latch":
                branches.append((expression(attributes["enable"], names), load, None))

            lines.append(f"  always @({' or '.join(events)}) begin")
            keyword = "if"
            for condition, value, other in branches:
                update = f"{state} {assign} {value};"
                if clear and preset:
                    update += f" {inverse} {assign} {other if other else f'~({value})'};"
                lines.append(f"    {keyword} ({condition}) begin {update} end")
                keyword = "else if"
            if kind == "ff":
                update = f"{state} {assign} {load};"
                if clear and preset:
                    update += f" {inverse} {assign} ~({load});"
                lines.append(f"    {'else ' if branches else ''}begin {update} end")
            lines.append("  end")

    # ------------------------------------------------------------------------
    # State tables of the clock gates
    # ------------------------------------------------------------------------

    for table in cell.find("statetable"):
        inputs = table.arguments[0].split()
        state = table.arguments[1].split()[0]
        lines.append(f"  reg {state};")
        lines.append("  always @* begin")
        keyword = "if"
        for row in table.attributes["table"].split(","):
            fields = row.split(":")
            values = fields[0].split()
            following = fields[2].strip()
            if following in ("N", "-"):
                continue
            terms = [pin if value == "H" else f"~{pin}"
                     for pin, value in zip(inputs, values) if value in ("H", "L")]
            lines.append(f"    {keyword} ({' & '.join(terms) or '1'}) {state} = 1'b{1 if following == 'H' else 0};")
            keyword = "else if"
        lines.append("  end")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    for pin in ports:
        attributes = pins[pin].attributes
        function = attributes.get("function") or attributes.get("state_function")
        if attributes["direction"] == "input":
            continue
        if not function:
            raise ModelError(f"{name} pin {pin} has no function")
        value = expression(function, names)
        if "three_state" in attributes:
            value = f"({expression(attributes['three_state'], names)}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin} = {value};")

    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay models of the cells that a netlist uses.")
    parser.add_argument("liberty")
    parser.add_argument("models")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--prefix", default="sky130_fd_sc_hd__")
    arguments = parser.parse_args()

    try:
        used = set()
        for netlist in arguments.netlists:
            used |= set(re.findall(rf"\b({re.escape(arguments.prefix)}\w+)\s+\S+\s*\(",
                                   Path(netlist).read_text(errors="replace")))
        texts = cell_texts(Path(arguments.liberty).read_text(errors="replace"))
        models = []
        for name in sorted(used):
            if name not in texts:
                raise ModelError(f"cell {name} is not in {arguments.liberty}")
            models.append(model(parse_group(texts[name])))
    except (ModelError, OSError, IndexError, KeyError) as error:
        print(f"FAIL scan_shift: cell models: {error}")
        return 1

    Path(arguments.models).write_text(
        "// Zero-delay models written from " + Path(arguments.liberty).name + "\n\n"
        + "\n\n".join(models) + "\n")
    print(f"scan_shift: {len(models)} cell models from {Path(arguments.liberty).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
