#!/usr/bin/env bash
# =============================================================================
# ci.sh  CI and sign-off steps with a pass and fail count
# =============================================================================
set -u

cd "$(dirname "$0")/.."
suite=${1:-ci}
mkdir -p "build/$suite"

passed=0
failed=0
# A step's status for a verdict that is open. Make itself exits with 2 when a
# recipe fails, so the open status must differ from it.
OPEN_STATUS=10
failures=""
opened=""
layout_failed=""

# True when the step's log has failed items and every one of them is listed in
# signoff/pending as STEP/ITEM. A crash or a missing report prints no such
# item, so it still fails.
only_pending() {
    local name=$1
    local items
    items=$(sed -n 's/^FAIL  \(.\{1,24\}\).*/\1/p' "build/$suite/$name.log" \
            | sed 's/ *$//; s/ /_/g' | sort -u)
    [ -n "$items" ] || return 1
    for item in $items; do
        grep -q "^$name/$item " signoff/pending || return 1
    done
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    "$@" > "build/$suite/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    elif [ $status -eq $OPEN_STATUS ] || only_pending "$name"; then
        # A known miss stays open, as the sign-off command treats its own
        # pending rows, and is printed with its reason.
        opened="$opened $name"
        echo "OPEN $name ($((SECONDS - start)) s)"
        grep "^$name/" signoff/pending | sed 's/^/    pending /'
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
    # Indented, so that a step's own pass count is not read as the run's
    tail -n 15 "build/$suite/$name.log" | sed 's/^/    | /'
}

# A step that needs the layout fails without running when the layout step
# failed, so that each such step does not start the failed stage again.
layout_step() {
    local name=$1
    if [ -n "$layout_failed" ]; then
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name"
        echo "FAIL $name (not run: the gds step failed)"
        return
    fi
    step "$@"
}

# The sign-off command's verdict: OPEN when all that failed is pending
verdict() {
    "$@"
    local verdict
    verdict=$(grep -o 'SIGNOFF [A-Z]*' "build/$suite/$name.log" | tail -1)
    case $verdict in
        "SIGNOFF PASS") return 0 ;;
        "SIGNOFF OPEN") return $OPEN_STATUS ;;
        *)              return 1 ;;
    esac
}

case $suite in
ci)
    # Model and vectors
    step model        make model-test
    step vectors      bash -c 'make vectors && git diff --exit-code -- tests/cases'

    # Function: bench, coverage and mutants through the sign-off command
    step function     make mutants

    # Own checks on the RTL
    step xcheck       make xcheck
    step coef-path    make check-coef-path

    # Flow through placement and its checks
    step place        make place
    step early        make early
    step floorplan    make check-floorplan
    step sram         make check-withdrawn-sram
    step cells        make check-cells
    ;;
signoff)
    # Layout to GDS and the hand-off views
    step gds          make gds
    case " $failures " in *" gds "*) layout_failed=1 ;; esac
    layout_step views make views
    layout_step xcheck-netlist make xcheck-netlist

    # Own checks on the RTL and the layout
    step model        make model-test
    step xcheck       make xcheck
    step coef-path    make check-coef-path
    step cells        make check-cells
    step floorplan    make check-floorplan
    step sram         make check-withdrawn-sram
    layout_step scan-shift make check-scan-shift
    layout_step sram-drc   make check-sram-drc
    layout_step detours-route make check-detours-route
    layout_step detours-final make check-detours-final
    layout_step clocks     make -k report-clocks

    # The sign-off command, every group, mode and corner
    layout_step signoff    verdict make signoff-run
    ;;
*)
    echo "unknown suite $suite"
    exit 1
    ;;
esac

echo
[ -n "$opened" ] && echo "open, listed in signoff/pending:$opened"
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
