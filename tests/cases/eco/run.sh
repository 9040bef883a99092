#!/bin/sh
# Cases of the ECO repair's global-route checks (flow/eco.tcl, GUIDES), on
# the small block of global_route.tcl: each path must pass 50 nets across
# the die and stop on its own message with 1,500, which overflow the tracks
# that cross it. Then cases of the wire patch's checks on the small block
# of patch.tcl. PLATFORM_DIR is the seven-layer platform (make tech).
work=$(mktemp -d)
passed=0
failed=0

# run_case NAME NETS TOUCHED EXPECTED [MARKER]
run_case() {
    name=$1 nets=$2 touched=$3 expected=$4
    mkdir -p "$work/$name"
    if [ -n "$5" ]; then export CASE_MARKER="$5"; else unset CASE_MARKER; fi
    if CASE_NETS=$nets CASE_TOUCHED=$touched CASE_WORK="$work/$name" timeout 600 \
        openroad -threads 2 -no_init -exit -no_splash tests/cases/eco/global_route.tcl > "$work/$name.log" 2>&1; then
        status=0
    else
        status=1
    fi
    if [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -qE "^CASE: (global route )?ended without an error" "$work/$name.log"; then
            echo "case $name: passes"
            passed=$((passed + 1))
        else
            echo "case $name: failed, it must pass:"
            tail -20 "$work/$name.log"
            failed=$((failed + 1))
        fi
    elif [ $status -ne 0 ] && grep -q "$expected" "$work/$name.log"; then
        echo "case $name: fails on '$expected'"
        grep "$expected" "$work/$name.log" | head -1
        passed=$((passed + 1))
    else
        echo "case $name: must fail on '$expected', but did not:"
        tail -20 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# At or under the limit: the incremental route and its marker check.
run_case incremental_clear 50 10 pass
run_case incremental_overflow 1500 10 "ERROR FLW-0606"
run_case incremental_marker 50 10 pass "capacity:4 usage:5 overflow:1"
run_case incremental_unread 50 10 "ERROR FLW-0605" "capacity:4 usage:?"
# Over the limit: the global route of the whole netlist.
run_case whole_clear 50 1001 pass
run_case whole_overflow 1500 1001 "ERROR FLW-0607"

# The wire patch's checks (flow/wire_patch.tcl) on the block of patch.tcl.
# patch_case NAME KIND EXPECTED
patch_case() {
    name=$1 kind=$2 expected=$3
    mkdir -p "$work/$name"
    if ! CASE_KIND=$kind CASE_WORK="$work/$name" timeout 600 \
        openroad -threads 1 -no_init -exit -no_splash tests/cases/eco/patch.tcl > "$work/$name.block.log" 2>&1 ||
       ! grep -q "^CASE: block written" "$work/$name.block.log"; then
        echo "case $name: its block was not written:"
        tail -20 "$work/$name.block.log"
        failed=$((failed + 1))
        return
    fi
    if WIRE_PATCH="$work/$name/patch.txt" STAGE_INPUT="$work/$name/in.odb" STAGE_OUTPUT="$work/$name/out.odb" timeout 600 \
        openroad -threads 1 -no_init -exit -no_splash flow/wire_patch.tcl > "$work/$name.log" 2>&1; then
        status=0
    else
        status=1
    fi
    if [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -q "^wire patch: n0 gains M3 (1296, 675) to (1296, 999)" "$work/$name.log" && [ -s "$work/$name/out.odb" ]; then
            echo "case $name: passes"
            passed=$((passed + 1))
        else
            echo "case $name: failed, it must pass:"
            tail -20 "$work/$name.log"
            failed=$((failed + 1))
        fi
    elif [ $status -ne 0 ] && grep -q "$expected" "$work/$name.log"; then
        echo "case $name: fails on '$expected'"
        grep "$expected" "$work/$name.log" | head -1
        passed=$((passed + 1))
    else
        echo "case $name: must fail on '$expected', but did not:"
        tail -20 "$work/$name.log"
        failed=$((failed + 1))
    fi
}
patch_case patch_good good pass
patch_case patch_other_route other_route "ERROR FLW-1104"
patch_case patch_bad_line bad_line "ERROR FLW-1102"
patch_case patch_no_net no_net "ERROR FLW-1103"
patch_case patch_no_file no_file "ERROR FLW-1101"
patch_case patch_no_length no_length "ERROR FLW-1105"

rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
