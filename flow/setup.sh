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
for kind in lef lib gds verilog; do
    for file in "$kit/$kind"/*; do
        case $(basename "$file") in
            "$withdrawn"*) ;;
            *) cp "$file" "$out.new/$kind/" ;;
        esac
    done
done

# Antenna gate area on every macro input
# The kit's LEF states no antenna values, so the router would never protect
# the nets into the macro. Each input is given the gate area of one small gate.
awk '
    /^ *PIN /                        { input = 0 }
    /DIRECTION INPUT/                { input = 1 }
    { print }
    input && /DIRECTION INPUT/       { print "      ANTENNAGATEAREA 0.06 ;" }
' "$out.new/lef/$macro.lef" > "$out.new/patched/$macro.lef"

# Liberty without the 0.04 ns address and mask slew limit
# No cell of the library drives a net that fast at the slow corner. The SDC
# holds these pins to its own max_transition instead.
sed -E '/^ *max_transition *: *0\.04 *;/d' \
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
if grep -Eq 'max_transition *: *0\.04' "$out.new/patched/${macro}_TT_1p8V_25C.lib"; then
    echo "setup: the 0.04 ns limit is still in the patched Liberty" >&2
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
