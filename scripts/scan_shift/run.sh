#!/usr/bin/env bash
# =============================================================================
# run.sh  Scan shift simulation of a parowan_ec netlist
# =============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/scan_shift/run.sh NETLIST|ODB [WORK]"
input=$1
work=${2:-build/checks/scan_shift}

mkdir -p "$work"
rm -rf "$work/obj"
rm -f "$work"/*.log "$work"/*.sv "$work"/cells.v "$work"/chains.json

# -----------------------------------------------------------------------------
# Tools and files
# -----------------------------------------------------------------------------

for tool in verilator python3 make timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# A database is written out as a flat netlist first.
netlist=$input
if [[ $input == *.odb ]]; then
    netlist=$work/parowan_ec.v
    scripts/scan_shift/netlist.sh "$input" "$netlist" || exit 1
fi

liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in "$netlist" "$sram" "$liberty"; do
    [ -f "$file" ] || fail "missing file $file"
done

# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

# A failed trace still leaves the simulation to run, so that one run reports
# both what the netlist holds and how it shifts.
python3 scripts/scan_shift/trace_chains.py "$netlist" "$liberty" "$work/chains.json" >"$work/trace.log" 2>&1
traced=$?
grep -v '^FAIL ' "$work/trace.log"
grep '^FAIL ' "$work/trace.log"
[ -f "$work/chains.json" ] || fail "the trace wrote no chain report, see $work/trace.log"
if [ $traced -eq 0 ] && ! grep -q '^PASS scan_shift: trace' "$work/trace.log"; then
    fail "the trace ended without a verdict, see $work/trace.log"
fi

# -----------------------------------------------------------------------------
# Bench and model
# -----------------------------------------------------------------------------

python3 scripts/scan_shift/make_bench.py --chains "$work/chains.json" "$netlist" "$work/scan_shift_tb.sv" || exit 1

# The cells are modelled from their Liberty functions, because a build with
# the kit's UDP models takes about 25 minutes for 42,000 cells.
python3 scripts/scan_shift/make_cells.py "$liberty" "$work/cells.v" "$netlist" || exit 1

# Flops start at random values, so the flush at the start of the bench is
# really exercised. The gate and DFG passes of Verilator are off, because
# with them the conversion time grows faster than the chain length (a
# 20,000-flop chain ran past 30 minutes). The C++ is built without
# optimisation, which brings the build of 42,000 cells from over four
# minutes down to about one and a half.
start=$(date +%s)
timeout 1800 verilator --binary --timing -fno-gate -fno-dfg -j 3 --build-jobs 3 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
    "$work/scan_shift_tb.sv" "$netlist" "$sram" "$work/cells.v" \
    >"$work/verilator.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator timed out after 1800 s, see $work/verilator.log"
[ $status -eq 0 ] || fail "Verilator build failed, see $work/verilator.log"
built=$(date +%s)

timeout 1800 "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+11 >"$work/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 1800 s, see $work/simulation.log"
[ $status -eq 0 ] || fail "simulation exited with status $status, see $work/simulation.log"
finished=$(date +%s)

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# Every line must come from the bench or be a report line of Verilator.
failed=0
verdicts=0
summary=0
while IFS= read -r line; do
    case "$line" in
        "PASS scan_shift: "*) echo "$line"; verdicts=$((verdicts + 1)) ;;
        "FAIL scan_shift: "*) echo "$line"; verdicts=$((verdicts + 1)); failed=1 ;;
        "scan_shift: "*)      echo "$line"; summary=1 ;;
        "- "*)                ;;
        *)                    echo "FAIL scan_shift: unexpected simulator output: $line"; failed=1 ;;
    esac
done <"$work/simulation.log"

[ $summary -eq 1 ] && [ $verdicts -gt 0 ] || fail "the bench did not finish, see $work/simulation.log"
echo "scan_shift: build $((built - start)) s, simulation $((finished - built)) s"
logs=()
[ $traced -eq 0 ] || logs+=("$work/trace.log")
[ $failed -eq 0 ] || logs+=("$work/simulation.log")
[ ${#logs[@]} -eq 0 ] || fail "see ${logs[*]}"
echo "PASS scan_shift"
