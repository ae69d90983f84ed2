#!/usr/bin/env bash
# =============================================================================
# netlist.sh  Verilog netlist of a parowan_ec database
# =============================================================================
set -uo pipefail

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/scan_shift/netlist.sh ODB NETLIST"
odb=$1
netlist=$2

command -v openroad >/dev/null || fail "missing tool openroad"
[ -f "$odb" ] || fail "missing database $odb"
mkdir -p "$(dirname "$netlist")"
rm -f "$netlist"

log=${netlist%.v}.log
SCAN_SHIFT_ODB=$odb SCAN_SHIFT_NETLIST=$netlist \
    timeout 600 openroad -no_splash -no_init -threads 1 -exit \
    "$(dirname "$0")/netlist.tcl" >"$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "OpenROAD timed out after 600 s, see $log"
[ $status -eq 0 ] || fail "OpenROAD failed with status $status, see $log"
grep -q '^\[ERROR' "$log" && fail "OpenROAD reported an error, see $log"
[ -s "$netlist" ] || fail "OpenROAD wrote no netlist, see $log"
grep '^netlist: ' "$log"
