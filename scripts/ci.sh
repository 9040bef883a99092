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

# REDUCED TECHNOLOGY
# The sign-off configuration names the seven-layer platform, so it comes first.
step "reduced seven-layer technology" make tech

# SOURCES AND BENCH
step "signoff lock, design, bench, coverage, mutants" signoff_verdict build/ci/signoff-function -j 8 --only lock,design,bench,coverage,mutants
step "four-state reset check and its bad case" make fourstate

# FLOW THROUGH GLOBAL PLACEMENT
# flow-ci synthesizes, places, stitches the chains and reads the tools' own
# reports (unconstrained endpoints, unmatched constraints, macros, supplies),
# then holds the result to the floorplan and scan targets.
step "flow through global placement with its checks" make flow-ci THREADS=8
step "flow verdict fails on its planted faults" make flow-ci-cases
step "floorplan check fails on its bad cases" make check-floorplan-cases THREADS=8
step "signoff early on the placed database" signoff_verdict build/ci/signoff-early -j 8 --early build/flow/3_2_scan_stitch.odb

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
