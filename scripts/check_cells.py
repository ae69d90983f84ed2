#!/usr/bin/env python3
# =============================================================================
# check_cells.py  Synthesized cell count against the estimate
# =============================================================================

import re
import sys

ESTIMATE = 39000
LIMIT    = 1.5 * ESTIMATE

# Buffers and tie cells are left out, as in the sign-off size check, because
# synthesis inserts them for fanout and constants rather than for function.
SKIPPED = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|conb)_\d+$")
CELL    = re.compile(r"^\s*(sky130_\w+)\s+\S+\s*\(")


def count(netlist):
    logic = 0
    skipped = 0
    with open(netlist) as source:
        for line in source:
            match = CELL.match(line)
            if not match:
                continue
            if SKIPPED.match(match.group(1)):
                skipped += 1
            else:
                logic += 1
    return logic, skipped


def main():
    if len(sys.argv) != 2:
        print("usage: check_cells.py NETLIST")
        return 2
    logic, skipped = count(sys.argv[1])
    if logic == 0:
        print(f"FAIL no cell instances found in {sys.argv[1]}")
        return 1
    ratio = logic / ESTIMATE
    print(f"logic cells      {logic}")
    print(f"buffers and ties {skipped}")
    print(f"estimate         {ESTIMATE}")
    print(f"ratio            {ratio:.3f} (limit {LIMIT / ESTIMATE:.1f})")
    if logic > LIMIT:
        print(f"FAIL {logic} logic cells exceed {LIMIT:.0f}")
        return 1
    print("PASS cell count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
