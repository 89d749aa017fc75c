#!/bin/bash
# Runs the CI steps in order, keeps going after a failure, and prints one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
misses=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        misses+=("$name")
        echo "=== $name: FAIL"
    fi
}

# FUNCTION
step "reference model" python3 -m unittest discover -s model -p 'test_*.py'

# The function checks run beside the flow, in an out folder of their own, and report after it.
mkdir -p build
function_log=build/ci-function.log
signoff run signoff/lsu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function \
    > "$function_log" 2>&1 &
function_pid=$!

function_result() {
    local status=0
    wait "$function_pid" || status=$?
    cat "$function_log"
    return "$status"
}

# FLOW THROUGH GLOBAL PLACEMENT
step "flow to global placement" make ci-place
step "signoff early" bash -c 'signoff run signoff/lsu.toml --early "$(make -s --no-print-directory ci-place-odb)"'
step "floorplan check" make check-floorplan
# The flow chains the flops without a scan twin after routing (flow/scan_eco.tcl), so the check
# reads the placed database with that splice applied.
step "scan chain check" bash -c 'make check-chains CHECK_ODB="$(make -s --no-print-directory ci-scan-odb)"'
step "spare cell check" make check-spares
step "bank write test" make bank-write-test
step "signoff function" function_result

for name in "${misses[@]}"; do
    echo "missed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
