#!/usr/bin/env bash
# Runs the CI steps, the independent ones side by side, keeps going after a failure, and prints the count.
set -u -o pipefail

logs=build/ci
results=$logs/steps

# STEPS
# In the order of the report. A step without a result counts as failed.
steps=(technology sources coverage mutants fourstate placement flow_checks verdict_cases floorplan_cases hold_trim_cases hold_session_cases eco_cases early)
declare -A titles=(
    [technology]="reduced seven-layer technology"
    [sources]="signoff lock, design, bench"
    [coverage]="signoff coverage"
    [mutants]="signoff mutants"
    [fourstate]="four-state reset check and its bad case"
    [placement]="flow through global placement and the scan stitch"
    [flow_checks]="flow checks of the placed database, floorplan and scan targets"
    [verdict_cases]="flow verdict fails on its planted faults"
    [floorplan_cases]="floorplan check fails on its bad cases"
    [hold_trim_cases]="hold trim's join and driver fail on their bad cases"
    [hold_session_cases]="hold trim's sessions fail on their bad cases"
    [eco_cases]="ECO and wire-patch checks fail on their bad cases"
    [early]="signoff early on the placed database"
)

# Each step keeps its output in its own log, so that steps can run side by
# side, and the logs are printed whole in step order at the end.
step() {
    local id="$1"
    shift
    local start=$SECONDS
    echo "started: ${titles[$id]}"
    if "$@" > "$results/$id.log" 2>&1; then
        echo "passed in $((SECONDS - start)) s" > "$results/$id.result"
    else
        echo "FAILED in $((SECONDS - start)) s" > "$results/$id.result"
    fi
    echo "${titles[$id]}: $(cat "$results/$id.result")"
}

skip() {
    local id="$1"
    echo "FAILED, not run because $2" > "$results/$id.result"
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

# A stale result of an earlier run in the same build folder must not count.
mkdir -p "$results"
rm -f "$results"/*.log "$results"/*.result

# REDUCED TECHNOLOGY
# The sign-off configuration and the flow both name the seven-layer platform,
# so it comes first.
step technology make tech

# FLOW BRANCH
# Placement is the longest path. The early sign-off only reads the placed
# database, so it runs beside the flow's checks and their cases. These stay
# in one line because each make run may rewrite the content stamps that the
# others read.
flow_branch() {
    step placement make build/flow/3_2_scan_stitch.odb THREADS=8
    if ! grep -q '^passed' "$results/placement.result"; then
        for id in flow_checks verdict_cases floorplan_cases hold_session_cases early; do
            skip $id "the placement failed"
        done
        return
    fi

    step early signoff_verdict $logs/signoff-early -j 8 --early build/flow/3_2_scan_stitch.odb &
    step hold_session_cases make hold-session-cases &
    step flow_checks make flow-ci THREADS=8
    step verdict_cases make flow-ci-cases
    step floorplan_cases make check-floorplan-cases THREADS=8
    wait
}

# SOURCES, BENCH AND FLOW SIDE BY SIDE
# Bench, coverage and mutants each build their own Verilator bench, and a
# build waits about five minutes on the bench's largest file. A sign-off run
# gives each build up to four of its -j slots and overlaps builds only within
# them, so each group gets a run of its own and the three builds go at once.
# Threads: 2 + 2 + 4 for sign-off and 8 for the flow, then 8 for the early
# sign-off and 8 for the flow's checks.
step sources signoff_verdict $logs/signoff-sources -j 2 --only lock,design,bench &
step coverage signoff_verdict $logs/signoff-coverage -j 2 --only coverage &
step mutants signoff_verdict $logs/signoff-mutants -j 4 --only mutants &
step fourstate make fourstate &
step hold_trim_cases make hold-trim-cases &
step eco_cases make eco-cases &
flow_branch &
wait

# REPORT
passed=0
failed=0
failures=()
for id in "${steps[@]}"; do
    title=${titles[$id]}
    result="FAILED, no result"
    if [ -f "$results/$id.result" ]; then
        result=$(cat "$results/$id.result")
    fi
    echo
    echo "=== $title"
    if [ -f "$results/$id.log" ]; then
        cat "$results/$id.log"
    fi
    echo "=== $title: $result"
    if [[ $result == passed* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$title")
    fi
done

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
