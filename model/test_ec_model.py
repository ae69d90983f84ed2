#!/usr/bin/env python3
# =============================================================================
# test_ec_model.py : self-checks of the Parowan-EC reference model
# =============================================================================

import argparse
import filecmp
import math
import random
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

MODEL = Path(__file__).resolve().parent
ROOT = MODEL.parent
sys.path.insert(0, str(MODEL))

from ec_model import (HISTORY, LINES, Case, CheckRecord, CoefRecord, ConfigRecord, Line,
                      LineConfig, Segment, compare_case, read_case, run_case, sat16,
                      to_signed)

ROUND_CONSTANT = 1024


def new_line(enable=True, adapt=False, step=0, round_constant=None):
    if round_constant is None:
        round_constant = ROUND_CONSTANT
    return Line(LineConfig(enable, adapt, step), round_constant=round_constant)


def random_samples(rng, count, bits):
    return [rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1) for _ in range(count)]


def run_blocks(line, transmit, receive):
    residuals = []
    for b in range(len(transmit) // 16):
        block = line.run_block(transmit[16 * b:16 * b + 16], receive[16 * b:16 * b + 16])
        residuals.append(block)
    return residuals


# =============================================================================
# Filter and residual
# =============================================================================

def test_single_tap():
    rng = random.Random(11)
    transmit = random_samples(rng, 64, 12)

    # Unity gain at tap 20, receive all zero
    line = new_line()
    line.write_coefficient(20, 2048 << 16)
    residuals = sum(run_blocks(line, transmit, [0] * 64), [])
    expected = [-(transmit[n - 20] if n >= 20 else 0) for n in range(64)]
    assert residuals == expected, "unity tap 20 is not a delayed copy"

    # Gain -2 at tap 3, with a small receive signal and a nonzero low half
    receive = random_samples(rng, 64, 12)
    line = new_line()
    line.write_coefficient(3, ((-4096) << 16) | 0xffff)
    residuals = sum(run_blocks(line, transmit, receive), [])
    expected = [receive[n] + 2 * (transmit[n - 3] if n >= 3 else 0) for n in range(64)]
    assert residuals == expected, "gain -2 at tap 3 is not a delayed, scaled copy"


def rounding_failures(round_constant):
    # Tap 0 alone, so y = c[0] * x[n], with receive zero
    cases = [
        (1,  1024,  1), (1, -1024,  0), (1,  1023,  0), (1, -1025, -1),
        (1,  1025,  1), (1, -1023,  0), (3,  1024,  2), (3, -1024, -1),
    ]
    failures = []
    for gain, sample, rounded in cases:
        line = new_line(round_constant=round_constant)
        line.write_coefficient(0, gain << 16)
        transmit = [sample] + [0] * 15
        residual = line.run_block(transmit, [0] * 16)[0]
        if residual != -rounded:
            failures.append(f"y = {gain * sample}: residual {residual}, expected {-rounded}")
    return failures


def test_rounding_half_up():
    failures = rounding_failures(ROUND_CONSTANT)
    assert not failures, "; ".join(failures)


def test_rounding_check_catches_flipped_constant():
    failures = rounding_failures(-1024)
    assert failures, "the rounding check passed with a rounding constant of -1024"


def test_residual_saturation():
    # c[0] = 32767 against full-scale receive samples of the other sign
    line = new_line()
    line.write_coefficient(0, 0x7fff0000)
    transmit = [-2048, 2047, -2048, 2047, 1, -1] + [0] * 10
    receive = [32767, -32768, 0, 0, 32767, -32768] + [0] * 10
    residuals = line.run_block(transmit, receive)
    assert residuals[0] == 32767, f"high end: {residuals[0]}"
    assert residuals[1] == -32768, f"low end: {residuals[1]}"
    assert residuals[2] == 32767, f"exact high end: {residuals[2]}"
    assert residuals[3] == -32751, f"in range: {residuals[3]}"
    assert residuals[4] == 32767 - 16, f"in range near the high end: {residuals[4]}"
    assert residuals[5] == -32768 + 16, f"in range near the low end: {residuals[5]}"
    assert line.saturations["residual high"] == 1 and line.saturations["residual low"] == 1, \
        f"saturation counts {dict(line.saturations)}"


def test_coefficient_saturation():
    # e and x of one sign at the tap drive w past the 32-bit range
    for start, receive, limit in ((0x7ffffff0, 32767, 0x7fffffff),
                                  (0x80000010, -32768, -0x80000000)):
        line = new_line(adapt=True, step=0)
        line.write_coefficient(0, start)
        line.run_block([1000] * 16, [receive] * 16)
        assert line.read_coefficient(0) == limit, \
            f"w[0] = {line.read_coefficient(0):#x}, expected {limit:#x}"
        assert line.read_coefficient(1) != 0, "tap 1 was not updated"


# =============================================================================
# Block-LMS update
# =============================================================================

def test_update_step_0_and_31():
    # e = -32768 and x = -2048, so g[k] = (16 - k) * 2^26 for k < 16
    transmit = [-2048] * 16
    receive = [-32768] * 16

    line = new_line(adapt=True, step=0)
    line.run_block(transmit, receive)
    expected = [(16 - k) * 2 ** 26 if k < 16 else 0 for k in range(256)]
    assert line.coefficients == expected, "step 0 is not w + g"

    line = new_line(adapt=True, step=31)
    line.run_block(transmit, receive)
    expected = [1] + [0] * 255
    assert line.coefficients == expected, "step 31 does not round 2^30 / 2^31 up to 1"

    line = new_line(adapt=True, step=1)
    line.run_block(transmit, receive)
    assert line.coefficients[0] == 2 ** 29 and line.coefficients[15] == 2 ** 25, "step 1"


def test_update_rounding_half_up():
    # x[0] = -1 alone, so g[k] = -d[k] with step 1
    transmit = [-1] + [0] * 15
    receive = [3, 1, -1, -3, 2, -2] + [0] * 10
    line = new_line(adapt=True, step=1)
    line.run_block(transmit, receive)
    assert line.coefficients[:6] == [-1, 0, 1, 2, -1, 1], f"taps 0 to 5: {line.coefficients[:6]}"


def test_update_quarters():
    rng = random.Random(12)
    transmit = random_samples(rng, 16 * 8, 12)
    receive = random_samples(rng, 16 * 8, 16)
    line = new_line(adapt=True, step=4)
    for b in range(8):
        before = list(line.coefficients)
        line.run_block(transmit[16 * b:16 * b + 16], receive[16 * b:16 * b + 16])
        changed = {k for k in range(256) if line.coefficients[k] != before[k]}
        quarter = set(range(64 * (b % 4), 64 * (b % 4) + 64))
        assert changed <= quarter, f"block {b} changed taps outside quarter {b % 4}"
        reach = {k for k in quarter if k <= 16 * b + 15}
        assert changed == reach, f"block {b} did not update every tap its samples reach"


def test_adaptation_reduces_echo():
    rng = random.Random(7)
    path = [0] * 256
    path[2], path[3], path[5] = 4096, -2048, 1024
    for k in range(6, 48):
        path[k] = rng.randint(-64, 64)
    blocks = 20
    transmit = random_samples(rng, 16 * blocks, 12)
    receive = []
    for n in range(16 * blocks):
        echo = sum(path[k] * transmit[n - k] for k in range(48) if n >= k)
        receive.append(sat16(((echo + 1024) >> 11) + rng.randint(-8, 8)))

    power = {}
    for adapt in (False, True):
        line = new_line(adapt=adapt, step=1)
        residuals = run_blocks(line, transmit, receive)
        power[adapt] = sum(e * e for block in residuals[-8:] for e in block)
    gain = 10 * math.log10(power[True] / power[False])
    assert gain <= -1.0, f"adaptation changed the residual power by {gain:.1f} dB"


# =============================================================================
# Line-block schedule and segments
# =============================================================================

def test_disabled_line():
    rng = random.Random(13)
    transmit = random_samples(rng, 64, 12)
    receive = random_samples(rng, 64, 12)
    line = new_line(enable=False, adapt=True, step=0)
    line.write_coefficient(20, 2048 << 16)
    for b in range(2):
        residuals = line.run_block(transmit[16 * b:16 * b + 16], receive[16 * b:16 * b + 16])
        assert residuals is None, f"disabled block {b} produced residuals"
    assert line.block == 2, "a disabled line-block did not advance the block number"
    assert line.coefficients == [2 ** 27 if k == 20 else 0 for k in range(256)], \
        "a disabled line-block updated its taps"

    # Enabled from block 2, the filter reaches back into the disabled blocks
    line.configure(LineConfig(True, False, 0))
    residuals = line.run_block(transmit[32:48], receive[32:48])
    assert residuals == [receive[n] - transmit[n - 20] for n in range(32, 48)], \
        "block 2 did not pair with the history of the disabled blocks"


def test_history_limit():
    line = new_line()
    line.run_block([0] * 16, [0] * 16)
    for _ in range(HISTORY // 16):
        line.run_block([0] * 16, [0] * 16)
    try:
        line.x(15)
    except IndexError:
        return
    raise AssertionError("sample 15 is still readable after 512 newer samples")


def test_segments_and_settings():
    rng = random.Random(14)
    case = Case("selfcheck")
    for index in range(2):
        segment = Segment(index, 3)
        for line in range(LINES):
            segment.transmit[line] = random_samples(rng, 48, 12)
            segment.receive[line] = random_samples(rng, 48, 14)
        case.segments.append(segment)

    first, second = case.segments
    first.settings += [ConfigRecord(0, 0, LineConfig(True, True, 2)),
                       CoefRecord(0, 0, 40, 0x00080000),
                       ConfigRecord(1, 1, LineConfig(True, False, 0)),
                       CoefRecord(0, 1, 3, 0x12340000),
                       CheckRecord(0, 1, 3),
                       CheckRecord(0, 2, 3)]
    second.settings += [CheckRecord(0, 1, 40), CheckRecord(0, 1, 200)]
    first_result, second_result = run_case(case)

    assert not first_result.residuals[1].keys() & set(range(16)), "line 1 block 0 has residuals"
    assert set(first_result.residuals[1]) == set(range(16, 48)), "line 1 enable at block 1"
    assert not first_result.residuals[2] and not first_result.residuals[3], \
        "lines without configuration must stay disabled"
    (_, written), (_, updated) = first_result.checks[:2]
    assert written == 0x12340000, "a write at block 1 must follow the update after block 0"
    assert updated == written, "quarter 1 update changed tap 3"

    # Ring registers survive the core reset, the coefficient store does not
    assert second_result.configs[0] == LineConfig(True, True, 2), "line 0 lost its configuration"
    assert set(second_result.residuals[1]) == set(range(48)), "line 1 lost its configuration"
    assert [value for _, value in second_result.checks] == [0, 0], "taps not cleared at reset"


# =============================================================================
# Vector files
# =============================================================================

def test_vector_files_match_model():
    cases = sorted((ROOT / "tests" / "cases").glob("*.vec"))
    names = {path.stem for path in cases}
    expected = {"workload", "latency", "backpressure", "ring", "reset"}
    assert expected <= names, f"missing vector files: {sorted(expected - names)}"
    for path in cases:
        errors = compare_case(read_case(path))
        assert not errors, f"{path.name}: {errors[0]}"


def test_generator_is_reproducible():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--out", folder],
                       check=True, stdout=subprocess.DEVNULL, timeout=300)
        for path in sorted(Path(folder).glob("*.vec")):
            committed = ROOT / "tests" / "cases" / path.name
            assert committed.exists(), f"{committed} is missing"
            assert filecmp.cmp(path, committed, shallow=False), \
                f"{path.name} differs from a fresh run of the generator"


def test_vector_reader_rejects_bad_lines():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "bad.vec"
        for text in ("case bad 16\nsegment 0\nblocks 1\ntx 0 0 0800 \n",
                     "case bad 16\nsegment 0\nfoo 1\n",
                     "segment 0\n",
                     "case bad 16\nsegment 0\nblocks 1\ncoef 0 0 100 00000000\n"):
            path.write_text(text)
            try:
                read_case(path)
            except ValueError:
                continue
            raise AssertionError(f"accepted {text!r}")


# =============================================================================
# Runner
# =============================================================================

def main():
    global ROUND_CONSTANT
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--round-constant", type=int, default=1024,
                        help="rounding constant given to the model under test")
    arguments = parser.parse_args()
    ROUND_CONSTANT = arguments.round_constant

    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            detail = str(error) or traceback.format_exc(limit=2).strip().splitlines()[-1]
            print(f"FAIL {name}: {detail}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
