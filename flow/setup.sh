#!/usr/bin/env bash
# =============================================================================
# setup.sh  Run-time views of the memories and corner libraries
# =============================================================================
set -euo pipefail

: "${PDK_ROOT:?PDK_ROOT is not set}"
out=${1:-build/flow/views}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
withdrawn=sky130_sram_2kbyte_1rw1r_32x512_8
macro=sky130_sram_1kbyte_1rw1r_32x256_8

rm -rf "$out.new"
mkdir -p "$out.new"/{lef,lib,gds,verilog,patched}

# Memory views, less the withdrawn macro
echo "setup: reading $kit"
for kind in lef lib gds verilog; do
    for file in "$kit/$kind"/*; do
        case $(basename "$file") in
            "$withdrawn"*) echo "setup: removed $kind/$(basename "$file")" ;;
            *) cp "$file" "$out.new/$kind/" ;;
        esac
    done
done
for kind in lef lib gds verilog; do
    echo "setup: kept $kind/ $(cd "$out.new/$kind" && ls | tr '\n' ' ')"
done
if ls "$out.new"/*/"$withdrawn"* >/dev/null 2>&1; then
    echo "setup: a view of $withdrawn is still in $out.new" >&2
    exit 1
fi

# Antenna gate area on every macro input
# The kit's LEF states no antenna values, so the router would never protect
# the nets into the macro. Each input is given the gate area of one small gate.
awk '
    /^ *PIN /                        { input = 0 }
    /DIRECTION INPUT/                { input = 1 }
    { print }
    input && /DIRECTION INPUT/       { print "      ANTENNAGATEAREA 0.06 ;" }
' "$out.new/lef/$macro.lef" > "$out.new/patched/$macro.antenna.lef"

# met4 obstruction at the pin edges from the macro's own met4
# The kit's abstract fills the met4 between the pins of the two pin edges
# with obstruction where the GDS draws no metal (sram_abstract.py says how).
klayout -b -r "$(dirname "$0")/sram_abstract.py" \
    -rd lef_in="$out.new/patched/$macro.antenna.lef" -rd gds="$out.new/gds/$macro.gds" \
    -rd lef_out="$out.new/patched/$macro.lef" -rd macro="$macro"
rm "$out.new/patched/$macro.antenna.lef"

# Address and mask slew limit of 0.5 ns
# No cell of the library drives a net at the view's 0.04 ns at the slow
# corner. These inputs take the view's default for its other inputs instead.
sed -E 's/^( *max_transition *: *)0\.04 *;/\10.5 ;/' \
    "$out.new/lib/${macro}_TT_1p8V_25C.lib" > "$out.new/patched/${macro}_TT_1p8V_25C.lib"

# Standard-cell corners
cp "$cells/sky130_fd_sc_hd__ss_100C_1v60.lib" "$out.new/lib/"
cp "$cells/sky130_fd_sc_hd__ff_n40C_1v95.lib" "$out.new/lib/"

# Sanity of the patches
inputs=$(grep -c 'DIRECTION INPUT' "$out.new/patched/$macro.lef")
areas=$(grep -c 'ANTENNAGATEAREA 0.06' "$out.new/patched/$macro.lef")
if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$areas" ]; then
    echo "setup: $inputs inputs but $areas antenna areas in the patched LEF" >&2
    exit 1
fi
limits=$(grep -Ec '^ *max_transition *: *0\.5 ;' "$out.new/patched/${macro}_TT_1p8V_25C.lib")
if grep -Eq 'max_transition *: *0\.04' "$out.new/patched/${macro}_TT_1p8V_25C.lib" || [ "$limits" -ne 3 ]; then
    echo "setup: the patched Liberty has $limits address and mask limits of 0.5 ns, not 3" >&2
    exit 1
fi

# Run-time list
(
    cd "$out.new"
    find lef lib gds verilog patched -type f | sort | sed "s|^|$out/|"
) > "$out.new/views.list"

rm -rf "$out"
mv "$out.new" "$out"
echo "setup: $(wc -l < "$out/views.list") views in $out"
