#!/usr/bin/env bash
# =============================================================================
# run.sh  Four-state X check of parowan_ec under Icarus
# =============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "FAIL xcheck: $*"
    exit 1
}

usage="usage: scripts/xcheck/run.sh [--work DIR] [RTL ... | NETLIST | ODB]"
work=
if [ "${1:-}" = "--work" ]; then
    [ $# -ge 2 ] || fail "$usage"
    work=$2
    shift 2
fi

# -----------------------------------------------------------------------------
# Tools and sources
# -----------------------------------------------------------------------------

for tool in iverilog vvp yosys python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
bench=scripts/xcheck/xcheck_tb.sv

if [ $# -gt 0 ]; then
    sources=("$@")
else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read the file list of design.json"
fi
[ ${#sources[@]} -gt 0 ] || fail "no source files"

# SystemVerilog sources are RTL. A database or a single Verilog file is a
# gate netlist.
if printf '%s\n' "${sources[@]}" | grep -q '\.sv$'; then
    kind=rtl
    work=${work:-build/checks/xcheck}
elif [ ${#sources[@]} -eq 1 ]; then
    kind=netlist
    work=${work:-build/checks/xcheck_netlist}
else
    fail "$usage"
fi
mkdir -p "$work"
rm -f "$work"/*.log "$work"/xcheck.vvp "$work"/parowan_ec_flat.v "$work"/parowan_ec_gates.v

for file in "${sources[@]}" "$sram" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$cells/sky130_fd_sc_hd__blackbox.v"; do
    [ -f "$file" ] || fail "missing file $file"
done

# -----------------------------------------------------------------------------
# Design as Icarus reads it
# -----------------------------------------------------------------------------

# Icarus 13 cannot elaborate variable indexes into multi-dimensional packed
# arrays, which the RTL uses throughout. SystemVerilog sources are therefore
# elaborated by Yosys read_slang and simulated as one flat word-level netlist.
# Its multiplexers merge X like gates do, where RTL if-statements would take
# the else branch.
design=("${sources[@]}")
delay=
netlist=0
if [ $kind = rtl ]; then
    echo "xcheck: elaborating ${#sources[@]} source files with Yosys read_slang"
    timeout 300 yosys -q -l "$work/yosys.log" -p "
        read_verilog -lib $sram
        read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
        read_slang --top parowan_ec ${sources[*]}
        hierarchy -check -top parowan_ec
        proc
        flatten
        bwmuxmap
        write_verilog -noattr $work/parowan_ec_flat.v
    " >/dev/null 2>&1 || fail "Yosys conversion failed, see $work/yosys.log"
    design=("$work/parowan_ec_flat.v")
else
    # A database is written out as a flat netlist without its physical cells.
    if [[ ${sources[0]} == *.odb ]]; then
        scripts/scan_shift/netlist.sh "${sources[0]}" "$work/parowan_ec_gates.v" >"$work/netlist.log" 2>&1 \
            || fail "cannot write the netlist of ${sources[0]}: $(tail -n 1 "$work/netlist.log")"
        design=("$work/parowan_ec_gates.v")
    fi
    echo "xcheck: gate netlist ${design[0]}, $(grep -c '^ *sky130_' "${design[0]}") cell instances"

    # Kit flops are UDPs, which update in the active region. A unit delay
    # keeps a flop behind a zero-delay clock gate or clock buffer from
    # sampling the new value of a flop on the ungated clock.
    delay='#1'
    netlist=1
fi

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY="$delay" -P xcheck_tb.NETLIST=$netlist \
    -s xcheck_tb -o "$work/xcheck.vvp" \
    "$bench" "${design[@]}" -l "$sram" -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
    >"$work/iverilog.log" 2>&1 || fail "Icarus compile failed, see $work/iverilog.log"

start=$(date +%s)
timeout 600 vvp -n "$work/xcheck.vvp" >"$work/vvp.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation timed out after 600 s, see $work/vvp.log"
[ $status -eq 0 ] || fail "simulation exited with status $status, see $work/vvp.log"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# Every line must come from the bench or be the finish notice of vvp.
failed=0
summary=0
while IFS= read -r line; do
    case "$line" in
        "PASS xcheck: "*)          echo "$line" ;;
        "FAIL xcheck: "*)          echo "$line"; failed=1 ;;
        "xcheck: "*" transmit, "*) echo "$line"; summary=1 ;;
        "xcheck: "*)               echo "$line" ;;
        *": \$finish called at "*) ;;
        *)                         echo "FAIL xcheck: unexpected simulator output: $line"; failed=1 ;;
    esac
done <"$work/vvp.log"

[ $summary -eq 1 ] || fail "the bench did not finish, see $work/vvp.log"
echo "xcheck: simulation took $seconds s"
if [ $failed -ne 0 ]; then
    echo "FAIL xcheck: unknown values or unchecked outputs, see $work/vvp.log"
    exit 1
fi
echo "PASS xcheck ($kind)"
