#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : test vector files for the Parowan-EC testbench
# =============================================================================

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ec_model import (LANES, LINES, Case, CheckRecord, CoefRecord, ConfigRecord,
                      LineConfig, Segment, compare_case, read_case, run_case, sat16)

COMMAND = "python3 model/gen_cases.py --out tests/cases"
SEED    = 5417
N       = LANES
TAPS    = 16 * LANES
QUARTER = TAPS // 4


def set_lanes(lanes):
    global N, TAPS, QUARTER
    N = lanes
    TAPS = 16 * lanes
    QUARTER = TAPS // 4


# =============================================================================
# Synthetic line signals
# =============================================================================

def echo_path(rng):
    """Hybrid echo in units of 2^-11, a main tap and a decaying tail."""
    path = [0] * TAPS
    delay = rng.randint(1, 4)
    envelope = 3 * 2048
    path[delay] = envelope
    for k in range(delay + 1, delay + 96):
        envelope = envelope * 243 // 256
        path[k] = envelope * rng.randint(-16, 16) // 16
    return path


def transmit_stream(rng, count):
    return [rng.randint(-2048, 2047) for _ in range(count)]


def echo(path, transmit, n):
    return sum(path[k] * transmit[n - k] for k in range(TAPS) if n - k >= 0 and path[k])


def receive_stream(rng, path, transmit, noise=24):
    return [sat16(((echo(path, transmit, n) + 1024) >> 11) + rng.randint(-noise, noise))
            for n in range(len(transmit))]


def estimate(rng, line, path):
    """Coefficient writes close to the echo path, with random low halves."""
    records = []
    for tap, gain in enumerate(path):
        if gain:
            error = gain // 8 * rng.choice((-1, 1)) + rng.randint(-64, 64)
            word = ((gain + error) << 16) | rng.getrandbits(16)
            records.append(CoefRecord(line, 0, tap, word & 0xffffffff))
    return records


def config(line, block, enable, adapt, step):
    return ConfigRecord(line, block, LineConfig(bool(enable), bool(adapt), step))


def coef(line, block, tap, word):
    return CoefRecord(line, block, tap, word & 0xffffffff)


def traffic(rng, index, blocks, paths):
    segment = Segment(index, blocks)
    for line in range(LINES):
        segment.transmit[line] = transmit_stream(rng, N * blocks)
        segment.receive[line] = receive_stream(rng, paths[line], segment.transmit[line])
    return segment


# =============================================================================
# Cases
# =============================================================================

def workload(rng):
    paths = [echo_path(rng) for _ in range(LINES)]
    segment = traffic(rng, 0, 36, paths)
    for line, step in enumerate((3, 5, 7, 9)):
        segment.settings.append(config(line, 0, 1, 1, step))
    for line in (2, 3):
        segment.settings += estimate(rng, line, paths[line])
    return [segment]


def latency(rng):
    paths = [echo_path(rng) for _ in range(LINES)]
    segment = traffic(rng, 0, 6, paths)
    for line in range(LINES):
        segment.settings.append(config(line, 0, 1, 0, 0))
        segment.settings += estimate(rng, line, paths[line])
    return [segment]


def backpressure(rng):
    paths = [echo_path(rng) for _ in range(LINES)]

    # Lines 2 and 3 carry a tap beyond the coefficient range (gain +17 at
    # tap 5, -17 at tap 6), clipped by the receive range. Their preloaded
    # taps sit near the limits, so the update drives them into sat32.
    paths[2][5] = 17 * 2048
    paths[3][6] = -17 * 2048
    segment = traffic(rng, 0, 6, paths)

    # Full-scale far-end bursts against the echo
    for line, block in ((0, 1), (1, 3), (2, 2), (3, 4)):
        transmit = segment.transmit[line]
        for n in range(N * block + 3, N * block + 11):
            segment.receive[line][n] = -32768 if echo(paths[line], transmit, n) > 0 else 32767

    for line, step in enumerate((3, 5, 4, 3)):
        segment.settings.append(config(line, 0, 1, 1, step))
    for line in (2, 3):
        segment.settings += [record for record in estimate(rng, line, paths[line])
                             if record.tap not in (5, 6)]
    segment.settings.append(coef(2, 0, 5, 0x7fff0000 | rng.getrandbits(16)))
    segment.settings.append(coef(3, 0, 6, 0x80000000 | rng.getrandbits(16)))
    return [segment]


def ring(rng):
    paths = [echo_path(rng) for _ in range(LINES)]
    segment = traffic(rng, 0, 8, paths)
    settings = segment.settings

    # Line 0 writes into the quarter under update
    settings.append(config(0, 0, 1, 1, 4))
    settings.append(coef(0, 1, 0, 0x12345678))
    settings.append(coef(0, 1, QUARTER - 1, 0xfedcba98))
    settings.append(CheckRecord(0, 1, 5))
    settings.append(coef(0, 2, QUARTER, 0x00017fff))
    settings.append(CheckRecord(0, 2, QUARTER - 1))
    settings.append(config(0, 3, 1, 1, 2))
    settings.append(coef(0, 4, TAPS - 1, 0x80000001))
    settings.append(CheckRecord(0, 5, 0))
    settings.append(CheckRecord(0, 5, TAPS - 1))
    settings.append(CheckRecord(0, 6, QUARTER))
    settings.append(CheckRecord(0, 6, QUARTER + 6))

    # Line 1 disabled for blocks 2 to 4
    settings.append(config(1, 0, 1, 1, 6))
    settings.append(CheckRecord(1, 1, 5))
    settings.append(config(1, 2, 0, 1, 6))
    settings.append(coef(1, 3, 2 * QUARTER, 0x7fffffff))
    settings.append(config(1, 5, 1, 1, 6))
    settings.append(CheckRecord(1, 5, 5))
    settings.append(CheckRecord(1, 6, 2 * QUARTER))

    # Line 2 without adaptation for blocks 3 to 5
    settings += estimate(rng, 2, paths[2])
    settings.append(config(2, 0, 1, 1, 5))
    settings.append(CheckRecord(2, 2, QUARTER + 6))
    settings.append(config(2, 3, 1, 0, 5))
    settings.append(CheckRecord(2, 5, 10))
    settings.append(config(2, 6, 1, 1, 3))
    settings.append(coef(2, 6, QUARTER, 0xffff0000))
    settings.append(CheckRecord(2, 7, QUARTER))

    # Line 3 preloaded while disabled, enabled at block 4
    settings += estimate(rng, 3, paths[3])
    settings.append(config(3, 0, 0, 1, 7))
    settings.append(CheckRecord(3, 2, 20))
    settings.append(coef(3, 4, 3 * QUARTER + 8, 0x00400000))
    settings.append(config(3, 4, 1, 1, 7))
    settings.append(CheckRecord(3, 5, 10))
    settings.append(CheckRecord(3, 6, 3 * QUARTER + 8))
    return [segment]


def reset(rng):
    paths = [echo_path(rng) for _ in range(LINES)]
    segments = []

    first = traffic(rng, 0, 4, paths)
    first.settings += [config(0, 0, 1, 1, 4), config(1, 0, 1, 1, 6),
                       config(2, 0, 1, 0, 0), config(3, 0, 1, 1, 5)]
    first.settings += estimate(rng, 0, paths[0])
    first.settings += estimate(rng, 2, paths[2])
    first.settings += [coef(0, 0, TAPS - 1, 0x00031234), coef(2, 0, 3 * QUARTER + 8, 0x0005abcd)]
    first.settings += [config(1, 2, 1, 1, 3), config(3, 3, 0, 1, 5)]
    first.settings.append(CheckRecord(0, 3, TAPS - 1))
    segments.append(first)

    # Lines 1 and 3 keep the configuration of the first segment
    second = traffic(rng, 1, 4, paths)
    second.settings.append(config(0, 0, 1, 0, 4))
    reload = estimate(rng, 0, paths[0])
    second.settings += reload
    second.settings += [coef(0, 0, TAPS - 1, 0xfffe0000), coef(1, 0, TAPS - 1, 0x00020000),
                        coef(1, 0, 0, 0x01000000)]
    second.settings += [CheckRecord(1, 1, TAPS - 1), CheckRecord(2, 1, 3 * QUARTER + 8),
                        CheckRecord(0, 2, reload[0].tap)]
    second.settings.append(config(3, 2, 1, 1, 5))
    segments.append(second)

    third = traffic(rng, 2, 4, paths)
    third.settings.append(config(2, 0, 1, 1, 2))
    for line in range(LINES):
        third.settings += estimate(rng, line, paths[line])
        third.settings.append(coef(line, 0, TAPS - 1, 0x00010000 * (line + 1)))
    third.settings += [CheckRecord(0, 2, TAPS - 1), CheckRecord(3, 1, TAPS - 1), CheckRecord(2, 1, 3)]
    segments.append(third)
    return segments


REQUIRED_SATURATIONS = {
    "backpressure": ("residual high", "residual low", "coefficient high", "coefficient low"),
}

CASES = {
    "workload":     workload,
    "latency":      latency,
    "backpressure": backpressure,
    "ring":         ring,
    "reset":        reset,
}


# =============================================================================
# Vector file writer
# =============================================================================

KIND_ORDER = {ConfigRecord: 0, CoefRecord: 1, CheckRecord: 2}


def build(name):
    rng = random.Random(SEED + list(CASES).index(name))
    case = Case(name, N, CASES[name](rng))

    for segment in case.segments:
        segment.settings.sort(key=lambda record: (record.block, record.line,
                                                  KIND_ORDER[type(record)]))
        written = {(record.line, record.block, record.tap)
                   for record in segment.settings if isinstance(record, CoefRecord)}
        for record in segment.settings:
            if isinstance(record, CheckRecord) and (record.line, record.block, record.tap) in written:
                raise ValueError(f"{name}: chk and coef of one tap at one block")

    results = run_case(case)
    for segment, result in zip(case.segments, results):
        segment.residuals = result.residuals
        for record, value in result.checks:
            record.value = value & 0xffffffff

    saturations = Counter()
    for result in results:
        for line in range(LINES):
            saturations += result.lines[line].saturations
    for kind in REQUIRED_SATURATIONS.get(name, ()):
        if not saturations[kind]:
            raise ValueError(f"{name}: no {kind} saturation in the model run")
    return case, saturations


def format_case(case):
    tap_digits = len(f"{TAPS - 1:x}")
    command = COMMAND if case.lanes == LANES else f"{COMMAND} --lanes {case.lanes}"
    lines = [f"# generated by {command}", f"case {case.name} {case.lanes}"]
    for segment in case.segments:
        lines.append(f"segment {segment.index}")
        lines.append(f"blocks {segment.blocks}")
        for record in segment.settings:
            if isinstance(record, ConfigRecord):
                setting = record.config
                lines.append(f"cfg {record.line:x} {record.block} {int(setting.enable):x} "
                             f"{int(setting.adapt):x} {setting.step}")
            else:
                kind = "coef" if isinstance(record, CoefRecord) else "chk"
                lines.append(f"{kind} {record.line:x} {record.block} "
                             f"{record.tap:0{tap_digits}x} {record.value:08x}")
        for line in range(LINES):
            for n, sample in enumerate(segment.transmit[line]):
                lines.append(f"tx {line:x} {n} {sample & 0xfff:03x}")
        for line in range(LINES):
            for n, sample in enumerate(segment.receive[line]):
                lines.append(f"rx {line:x} {n} {sample & 0xffff:04x}")
        for line in range(LINES):
            for n in sorted(segment.residuals[line]):
                lines.append(f"res {line:x} {n} {segment.residuals[line][n] & 0xffff:04x}")
    return "\n".join(lines) + "\n"


# =============================================================================
# Summary
# =============================================================================

def summary(case, saturations, text):
    records = sum(1 for line in text.splitlines() if not line.startswith("#"))
    blocks = "+".join(str(segment.blocks) for segment in case.segments)
    residuals = sum(len(segment.residuals[line])
                    for segment in case.segments for line in range(LINES))
    checks = sum(isinstance(record, CheckRecord)
                 for segment in case.segments for record in segment.settings)
    counts = ", ".join(f"{key} {saturations[key]}" for key in sorted(saturations)) or "none"
    return (f"{case.name:<13} {records:>5} records  blocks {blocks:<6} "
            f"res {residuals:>4}  chk {checks:>2}  saturation: {counts}")


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of the testbench.")
    parser.add_argument("--out", required=True, help="output folder, normally tests/cases")
    parser.add_argument("--lanes", type=int, default=LANES,
                        help=f"lane count, which is the block length N (default {LANES})")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write")
    arguments = parser.parse_args()
    if not 12 <= arguments.lanes <= 16:
        parser.error("--lanes must be 12 to 16")
    set_lanes(arguments.lanes)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        case, saturations = build(name)
        text = format_case(case)
        path = out / f"{name}.vec"
        path.write_text(text)

        # Read back through the model's own parser
        errors = compare_case(read_case(path))
        if errors:
            print(f"{path}: read-back mismatch: {errors[0]}", file=sys.stderr)
            return 1
        print(summary(case, saturations, text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
