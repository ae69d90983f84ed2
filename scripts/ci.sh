#!/usr/bin/env bash
# =============================================================================
# ci.sh  Continuous-integration steps with a pass and fail count
# =============================================================================
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
    tail -n 15 "build/ci/$name.log"
}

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

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
