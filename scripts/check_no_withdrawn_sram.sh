#!/usr/bin/env bash
# =============================================================================
# check_no_withdrawn_sram.sh  No trace of the withdrawn 32x512 SRAM
# =============================================================================
set -uo pipefail

withdrawn=sky130_sram_2kbyte_1rw1r_32x512_8

if [ $# -eq 0 ]; then
    echo "usage: $0 NETLIST|LIST|ODB|DIRECTORY ..." >&2
    exit 2
fi

failed=0
fail() {
    echo "FAIL  $1"
    failed=1
}

for item in "$@"; do
    if [ -d "$item" ]; then
        found=$(find "$item" -name "*$withdrawn*" | head -5)
        if [ -n "$found" ]; then
            fail "$item holds $(echo "$found" | tr '\n' ' ')"
        else
            echo "ok    $item (folder, $(find "$item" -type f | wc -l) files)"
        fi
        continue
    fi
    if [ ! -s "$item" ]; then
        fail "$item is missing or empty"
        continue
    fi

    # Databases are searched as bytes, since odb keeps master names as text.
    hits=$(grep -a -c "$withdrawn" "$item")
    if [ "$hits" -gt 0 ]; then
        fail "$item names $withdrawn on $hits lines"
        continue
    fi

    # Each path of a run-time list must exist and must not be the macro's.
    case $item in
        *.list)
            while read -r path; do
                [ -z "$path" ] && continue
                [ -e "$path" ] || fail "$item lists $path, which does not exist"
            done < "$item"
            echo "ok    $item ($(wc -l < "$item") views)"
            ;;
        *)
            echo "ok    $item"
            ;;
    esac
done

if [ $failed -ne 0 ]; then
    echo "check_no_withdrawn_sram: FAIL"
    exit 1
fi
echo "check_no_withdrawn_sram: PASS, $# inputs"
