#!/usr/bin/env python3
# =============================================================================
# open_ring_valid_d.py  Deliberate test bug: ring_out_valid register's D open
# =============================================================================

import re
import sys
from pathlib import Path

path = Path("build/parowan_ec/views/parowan_ec.v")
flop = re.compile(r"(\\ring_node/ring_out_valid\$_DFF_\w+\s+\(\s*)\.D\([^)]*\)")

text, count = flop.subn(r"\1.D()", path.read_text())
if count != 1:
    sys.exit(f"fault: {count} ring_out_valid registers found in {path}, expected 1")
print(f"fault: D of the ring_out_valid register left open in {path}")

# The new netlist replaces the file rather than writing through it, which
# may be a link into the build that the copy was made from.
new = path.with_suffix(".new")
new.write_text(text)
new.replace(path)
