#!/usr/bin/env bash
# =============================================================================
# check_sram_drc.sh  Back-end rules at the SRAMs' pin edges, with their GDS
# =============================================================================
#
# Usage: check_sram_drc.sh LAYOUT.gds OUT_DIR
#
# The sign-off DRC reads the SRAMs as black boxes with their pins only, and
# the router keeps to the SRAM abstract, whose met4 obstruction at the pin
# edges the flow takes from the macro's GDS (flow/sram_abstract.py). This
# check copies the layout along each SRAM's two pin edges, from 3 um outside
# the macro to 5 um inside it, with the SRAM's full GDS (sram_edge_clip.py),
# runs the kit's KLayout deck with its back-end rules on the copy (metals,
# vias and pins counted as metal) and allows no marker that lies more than
# 0.5 um inside a window; the cut at a window's edge makes false markers
# there, and the layout outside the SRAMs is the sign-off DRC's. A missing
# report, a report that cannot be read, an unparsed marker or a deck that
# stops is a failure.
set -uo pipefail

: "${PDK_ROOT:?PDK_ROOT is not set}"
gds=${1:?usage: check_sram_drc.sh LAYOUT.gds OUT_DIR}
out=${2:?usage: check_sram_drc.sh LAYOUT.gds OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
deck=$PDK_ROOT/sky130A/libs.tech/klayout/drc/sky130A_mr.drc
macro=sky130_sram_1kbyte_1rw1r_32x256_8
top=parowan_ec

[ -f "$gds" ] || { echo "check_sram_drc: FAIL, no layout $gds"; exit 1; }
[ -f "$deck" ] || { echo "check_sram_drc: FAIL, no deck $deck"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
# The deck writes a relative report path under the input's folder (run 25
# stopped on build/.../sram_drc/build/.../beol.lyrdb), so the folder is made
# absolute.
out=$(cd "$out" && pwd)

klayout -b -r "$here/sram_edge_clip.py" -rd gds="$gds" -rd out="$out/edges.gds" \
    -rd window_list="$out/windows.txt" -rd macro="$macro" -rd top="$top" || {
    echo "check_sram_drc: FAIL, the windows were not cut"
    exit 1
}

echo "check_sram_drc: $deck, back-end rules, on $out/edges.gds"
klayout -b -r "$deck" -rd input="$out/edges.gds" -rd report="$out/beol.lyrdb" \
    -rd top_cell="${top}_sram_edges" -rd thr=4 -rd feol=0 -rd beol=1 -rd offgrid=0 > "$out/beol.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^release " "$out/beol.log"; then
    tail -20 "$out/beol.log"
    echo "check_sram_drc: FAIL, the deck stopped (status $status)"
    exit 1
fi

python3 - "$out/beol.lyrdb" "$out/windows.txt" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

MARGIN = 0.5
NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
    windows = [tuple(float(value) for value in line.split()) for line in open(sys.argv[2])]
except (OSError, ValueError, ElementTree.ParseError) as error:
    print("check_sram_drc: FAIL, report or windows not read: %s" % error)
    sys.exit(1)
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None or not windows:
    print("check_sram_drc: FAIL, report has no categories or items section, or no window")
    sys.exit(1)
rules = [category.findtext("name") for category in categories.findall("category")]
if not rules:
    print("check_sram_drc: FAIL, the report names no rule")
    sys.exit(1)


def inside(box, window):
    return (window[0] + MARGIN <= box[0] and box[2] <= window[2] - MARGIN
            and window[1] + MARGIN <= box[1] and box[3] <= window[3] - MARGIN)


found = {}
edge = 0
for item in items.findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    texts = [value.text or "" for value in item.iter("value")]
    numbers = [float(text) for value in texts for text in re.findall(NUMBER, value.split(":", 1)[-1])]
    if not rule or not numbers or len(numbers) % 2:
        print("check_sram_drc: FAIL, marker not parsed: %s" % ElementTree.tostring(item)[:200])
        sys.exit(1)
    box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if any(inside(box, window) for window in windows):
        found.setdefault(rule, []).append(box)
    else:
        edge += 1
print("check_sram_drc: %d windows, %d back-end rules, %d markers at window edges left out"
      % (len(windows), len(rules), edge))
for rule in sorted(found):
    boxes = found[rule]
    print("  %-10s %d markers, first at %.3f %.3f um" % (rule, len(boxes), boxes[0][0], boxes[0][1]))
total = sum(len(boxes) for boxes in found.values())
if total:
    print("check_sram_drc: FAIL, %d markers inside the windows" % total)
    sys.exit(1)
print("check_sram_drc: PASS, 0 markers inside the windows")
EOF
