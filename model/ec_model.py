#!/usr/bin/env python3
# =============================================================================
# ec_model.py : bit-exact reference model of Parowan-EC
# =============================================================================

import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field

LANES          = 16
LINES          = 4
HISTORY        = 512
ROUND_CONSTANT = 1024
ROUND_SHIFT    = 11


# =============================================================================
# Number formats
# =============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def filter_coefficient(word):
    return to_signed(word, 32) >> 16


def check_range(name, value, bits):
    if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
        raise ValueError(f"{name} {value} is outside the {bits}-bit signed range")


# =============================================================================
# Line configuration
# =============================================================================

@dataclass(frozen=True)
class LineConfig:
    enable: bool = False
    adapt:  bool = False
    step:   int  = 0

    def __post_init__(self):
        if not 0 <= self.step <= 31:
            raise ValueError(f"step {self.step} is outside 0 .. 31")


# =============================================================================
# One line
# =============================================================================

class Line:
    """State of one line between two core resets.

    The configuration written by configure() is the ring register. It is
    copied into the line when the next line-block starts or is retired.
    """

    def __init__(self, config=LineConfig(), lanes=LANES,
                 round_constant=ROUND_CONSTANT, round_shift=ROUND_SHIFT):
        self.block_length = lanes
        self.taps = 16 * lanes
        self.quarter_taps = self.taps // 4
        self.round_constant = round_constant
        self.round_shift = round_shift

        self.ring_config = config
        self.block_config = config
        self.block = 0

        self.coefficients = [0] * self.taps
        self.transmit = []
        self.receive = []

        self.saturations = Counter()

    def configure(self, config):
        self.ring_config = config

    def write_coefficient(self, tap, word):
        self.coefficients[tap] = to_signed(word, 32)

    def read_coefficient(self, tap):
        return self.coefficients[tap]

    def x(self, n):
        if n < 0:
            return 0
        if n < len(self.transmit) - HISTORY:
            raise IndexError(f"transmit sample {n} has left the history store")
        return self.transmit[n]

    def d(self, n):
        return self.receive[n]

    # -------------------------------------------------------------------------
    # Line-block
    # -------------------------------------------------------------------------

    def run_block(self, transmit, receive):
        """Take the next line-block of samples and return its residuals.

        A disabled line-block is retired and returns None.
        """
        if len(transmit) != self.block_length or len(receive) != self.block_length:
            raise ValueError("a line-block needs exactly N transmit and N receive samples")
        for sample in transmit:
            check_range("transmit sample", sample, 12)
        for sample in receive:
            check_range("receive sample", sample, 16)
        self.transmit.extend(transmit)
        self.receive.extend(receive)

        b = self.block
        self.block_config = self.ring_config
        self.block += 1
        if not self.block_config.enable:
            return None

        residuals = self.filter(b)
        if self.block_config.adapt:
            self.update(b, residuals, self.block_config.step)
        return residuals

    def filter(self, b):
        N = self.block_length
        c = [filter_coefficient(word) for word in self.coefficients]
        residuals = []
        for i in range(N):
            n = N * b + i
            y = sum(c[k] * self.x(n - k) for k in range(self.taps))
            e = self.d(n) - ((y + self.round_constant) >> self.round_shift)
            self.count_saturation("residual", e, sat16(e))
            residuals.append(sat16(e))
        return residuals

    def update(self, b, e, s):
        N = self.block_length
        q = b % 4
        r = 2 ** (s - 1) if s > 0 else 0
        for k in range(self.quarter_taps * q, self.quarter_taps * (q + 1)):
            g = sum(e[i] * self.x(N * b + i - k) for i in range(N))
            w = self.coefficients[k] + ((g + r) >> s)
            self.count_saturation("coefficient", w, sat32(w))
            self.coefficients[k] = sat32(w)

    def count_saturation(self, name, exact, saturated):
        if saturated > exact:
            self.saturations[name + " low"] += 1
        elif saturated < exact:
            self.saturations[name + " high"] += 1


# =============================================================================
# Vector records
# =============================================================================

@dataclass
class ConfigRecord:
    line:   int
    block:  int
    config: LineConfig


@dataclass
class CoefRecord:
    line:  int
    block: int
    tap:   int
    value: int


@dataclass
class CheckRecord:
    line:  int
    block: int
    tap:   int
    value: int = None


@dataclass
class Segment:
    index:     int
    blocks:    int = 0
    settings:  list = field(default_factory=list)
    transmit:  dict = field(default_factory=lambda: {line: [] for line in range(LINES)})
    receive:   dict = field(default_factory=lambda: {line: [] for line in range(LINES)})
    residuals: dict = field(default_factory=lambda: {line: {} for line in range(LINES)})


@dataclass
class Case:
    name:     str
    lanes:    int = LANES
    segments: list = field(default_factory=list)


@dataclass
class SegmentResult:
    residuals: dict
    checks:    list
    configs:   dict
    lines:     dict


# =============================================================================
# Segments and cases
# =============================================================================

def run_segment(segment, configs, lanes=LANES,
                round_constant=ROUND_CONSTANT, round_shift=ROUND_SHIFT):
    """Run one segment from cleared stores.

    configs holds the ring register of every line at the core reset. The
    settings of each (line, block) are applied in record order before that
    line-block starts.
    """
    N = lanes
    lines = {line: Line(configs[line], lanes, round_constant, round_shift)
             for line in range(LINES)}

    settings = {}
    for record in segment.settings:
        if not 0 <= record.block < max(segment.blocks, 1):
            raise ValueError(f"{type(record).__name__} at block {record.block} "
                             f"is outside segment {segment.index}")
        settings.setdefault((record.line, record.block), []).append(record)

    residuals = {line: {} for line in range(LINES)}
    checks = []
    for line in range(LINES):
        model = lines[line]
        if len(segment.transmit[line]) != N * segment.blocks:
            raise ValueError(f"line {line} has {len(segment.transmit[line])} transmit samples, "
                             f"expected {N * segment.blocks}")
        if len(segment.receive[line]) != N * segment.blocks:
            raise ValueError(f"line {line} has {len(segment.receive[line])} receive samples, "
                             f"expected {N * segment.blocks}")

        for b in range(segment.blocks):
            for record in settings.get((line, b), []):
                if isinstance(record, ConfigRecord):
                    model.configure(record.config)
                elif isinstance(record, CoefRecord):
                    model.write_coefficient(record.tap, record.value)
                else:
                    checks.append((record, model.read_coefficient(record.tap)))

            transmit = segment.transmit[line][N * b:N * b + N]
            receive = segment.receive[line][N * b:N * b + N]
            block_residuals = model.run_block(transmit, receive)
            if block_residuals is not None:
                for i, e in enumerate(block_residuals):
                    residuals[line][N * b + i] = e

    final_configs = {line: lines[line].ring_config for line in range(LINES)}
    return SegmentResult(residuals, checks, final_configs, lines)


def run_case(case, round_constant=ROUND_CONSTANT, round_shift=ROUND_SHIFT):
    configs = {line: LineConfig() for line in range(LINES)}
    results = []
    for segment in case.segments:
        result = run_segment(segment, configs, case.lanes, round_constant, round_shift)
        configs = result.configs
        results.append(result)
    return results


# =============================================================================
# Vector file reader
# =============================================================================

def read_case(path):
    case = None
    segment = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text.startswith("#"):
                continue
            fields = text.split(" ")
            where = f"{path}:{number}"
            try:
                kind, values = fields[0], fields[1:]
                if case is None and kind != "case":
                    raise ValueError("the first record must be 'case'")
                if kind == "case":
                    expect(values, 2)
                    case = Case(values[0], int(values[1], 10))
                elif kind == "segment":
                    expect(values, 1)
                    segment = Segment(int(values[0], 10))
                    if segment.index != len(case.segments):
                        raise ValueError("segments must be numbered from 0 in order")
                    case.segments.append(segment)
                elif segment is None:
                    raise ValueError(f"'{kind}' before the first segment")
                elif kind == "blocks":
                    expect(values, 1)
                    segment.blocks = int(values[0], 10)
                elif kind == "cfg":
                    expect(values, 5)
                    config = LineConfig(flag_of(values[2]), flag_of(values[3]),
                                        int(values[4], 10))
                    segment.settings.append(
                        ConfigRecord(line_of(values[0]), int(values[1], 10), config))
                elif kind in ("coef", "chk"):
                    expect(values, 4)
                    record = CoefRecord if kind == "coef" else CheckRecord
                    segment.settings.append(
                        record(line_of(values[0]), int(values[1], 10),
                               tap_of(values[2], case.lanes), word_of(values[3], 8)))
                elif kind == "tx":
                    expect(values, 3)
                    append_sample(segment.transmit, values, 12)
                elif kind == "rx":
                    expect(values, 3)
                    append_sample(segment.receive, values, 16)
                elif kind == "res":
                    expect(values, 3)
                    line = line_of(values[0])
                    n = int(values[1], 10)
                    if n in segment.residuals[line]:
                        raise ValueError(f"second residual {n} of line {line}")
                    segment.residuals[line][n] = to_signed(word_of(values[2], 4), 16)
                else:
                    raise ValueError(f"unknown record '{kind}'")
            except ValueError as error:
                raise ValueError(f"{where}: {error}: {text!r}") from None
    if case is None:
        raise ValueError(f"{path}: no 'case' record")
    return case


def expect(values, count):
    if len(values) != count:
        raise ValueError(f"expected {count} fields, found {len(values)}")


def line_of(text):
    line = int(text, 16)
    if not 0 <= line < LINES:
        raise ValueError(f"line {line} out of range")
    return line


def flag_of(text):
    if text not in ("0", "1"):
        raise ValueError(f"flag {text} is not 0 or 1")
    return text == "1"


def tap_of(text, lanes):
    tap = int(text, 16)
    if not 0 <= tap < 16 * lanes:
        raise ValueError(f"tap {tap} out of range")
    return tap


def word_of(text, digits):
    if len(text) != digits or text != text.lower():
        raise ValueError(f"expected {digits} lowercase hexadecimal digits")
    return int(text, 16)


def append_sample(streams, values, bits):
    line = line_of(values[0])
    n = int(values[1], 10)
    if n != len(streams[line]):
        raise ValueError(f"sample {n} of line {line} is out of order")
    streams[line].append(to_signed(word_of(values[2], (bits + 3) // 4), bits))


# =============================================================================
# Comparison of a vector file with the model
# =============================================================================

def compare_case(case):
    """Return a list of mismatches between the file and the model."""
    errors = []
    for segment, result in zip(case.segments, run_case(case)):
        for line in range(LINES):
            expected = segment.residuals[line]
            actual = result.residuals[line]
            if expected.keys() != actual.keys():
                errors.append(f"segment {segment.index} line {line}: residual indices differ "
                              f"({len(expected)} in the file, {len(actual)} from the model)")
            for n in sorted(expected.keys() & actual.keys()):
                if expected[n] != actual[n]:
                    errors.append(f"segment {segment.index} line {line} res {n}: "
                                  f"file {expected[n]}, model {actual[n]}")
        for record, value in result.checks:
            if to_signed(record.value, 32) != value:
                errors.append(f"segment {segment.index} line {record.line} chk block "
                              f"{record.block} tap {record.tap}: file {record.value:08x}, "
                              f"model {value & 0xffffffff:08x}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check vector files against the model.")
    parser.add_argument("vectors", nargs="+", help="vector files (.vec)")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.vectors:
        errors = compare_case(read_case(path))
        for error in errors[:20]:
            print(f"{path}: {error}")
        print(f"{path}: {'FAIL' if errors else 'PASS'} ({len(errors)} mismatches)")
        failed += bool(errors)
    print(f"{len(arguments.vectors) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
