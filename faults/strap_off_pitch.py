# =============================================================================
# strap_off_pitch.py  Fault: one VPWR strap of the abstract moved off the grid
# =============================================================================
#
# Run with: python3 faults/strap_off_pitch.py BLOCK.lef
#
# Moves the first full-width met5 shape of the VPWR pin 1.0 um north and
# writes the abstract back. A deliberate bad input for check_abstract.py.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().splitlines()
width = float(re.search(r"SIZE ([0-9.]+) BY", "\n".join(lines))[1])

in_pin = False
for index, line in enumerate(lines):
    if line.strip() == "PIN VPWR":
        in_pin = True
    elif in_pin and line.strip() == "END VPWR":
        break
    match = re.match(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if in_pin and match and float(match[2]) == 0.0 and float(match[4]) == width:
        indent, x0, y0, x1, y1 = match.groups()
        lines[index] = f"{indent}RECT  {x0} {float(y0) + 1.0:g} {x1} {float(y1) + 1.0:g} ;"
        path.write_text("\n".join(lines) + "\n")
        print(f"strap_off_pitch: VPWR strap at y {y0} to {y1} moved 1.0 um north")
        sys.exit(0)

print("strap_off_pitch: no full-width VPWR strap found")
sys.exit(1)
