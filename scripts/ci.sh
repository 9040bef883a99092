#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and prints the count.
set -u -o pipefail

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

signoff_verdict() {
    local out="$1"
    shift
    signoff run signoff/mahseer_are.toml "$@" --out "$out" > "$out.log" 2>&1
    local status=$?
    tail -n 40 "$out.log"
    if [ $status -ne 0 ]; then
        return 1
    fi
    tail -n 1 "$out.log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# SOURCES AND BENCH
step "signoff lock, design, bench, mutants" signoff_verdict build/ci/signoff-function --only lock,design,bench,mutants
step "four-state reset check" make fourstate
step "four-state check fails on its bad case" make fourstate-bad

# FLOW THROUGH GLOBAL PLACEMENT
step "flow through global placement" make ci-place
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on its bad cases" make check-floorplan-bad
step "signoff early on the placed database" signoff_verdict build/ci/signoff-early --early build/flow/ci/3_place.odb

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
