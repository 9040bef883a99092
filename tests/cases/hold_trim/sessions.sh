#!/bin/sh
# Cases of the hold trim's sessions (flow/hold_surplus.tcl,
# flow/hold_removal.tcl) on the placed database CASE_DB with one hold buffer
# added (case_db.tcl): each must pass on good input and fail on its own
# FAIL line on bad input. PLATFORM_DIR, DONT_USE_CELLS and FUNC_SDC as for
# the flow.
if [ -z "${CASE_DB:-}" ] || [ ! -f "$CASE_DB" ]; then
    echo "no placed database (CASE_DB=${CASE_DB:-})"
    exit 1
fi
work=$(mktemp -d)
passed=0
failed=0
export FLOW_BUILD="$work" THREADS=1

if ! STAGE_INPUT="$CASE_DB" CASE_WORK="$work" openroad -threads 1 -no_init -exit -no_splash \
        tests/cases/hold_trim/case_db.tcl > "$work/case_db.log" 2>&1 || ! grep -q "^CASE: hold1 drives" "$work/case_db.log"; then
    echo "the case database was not written:"
    tail -20 "$work/case_db.log"
    rm -rf "$work"
    exit 1
fi
grep "^CASE:" "$work/case_db.log"

# session_case NAME SCRIPT EXPECTED [VARIABLE=VALUE ...]; EXPECTED is a line
# that a good case prints, or the FAIL line of a bad one. The verdict goes
# to NAME.result, so that cases can run side by side.
session_case() {
    name=$1 script=$2 expected=$3
    shift 3
    if env STAGE_INPUT="$work/hold.odb" HOLD_SPEF="$work/hold.spef" "$@" \
        openroad -threads 1 -no_init -exit -no_splash "$script" > "$work/$name.log" 2>&1; then
        status=0
    else
        status=1
    fi
    case $expected in
        FAIL*) want=1 ;;
        *) want=0 ;;
    esac
    if [ $status -eq $want ] && grep -q "$expected" "$work/$name.log"; then
        echo "case $name: $(grep -m1 "$expected" "$work/$name.log")" > "$work/$name.result"
    else
        { echo "case $name: expected '$expected' and exit status $want, got $status:"; tail -10 "$work/$name.log"; } > "$work/$name.result"
    fi
}

# The placed database misses hold by far, so the removal cases count the
# endpoints under a margin that none is under, which keeps their search
# short.
surplus=flow/hold_surplus.tcl
removal=flow/hold_removal.tcl
echo hold1 > "$work/good.txt"
echo hold2 > "$work/missing.txt"
grep "^CASE:" "$work/case_db.log" | sed 's/.* from //; s/\\//g' > "$work/register.txt"

session_case surplus_good $surplus "hold_surplus: 1 hold buffers written" HOLD_OUT="$work/surplus.txt" HOLD_PART=0 HOLD_PARTS=1 &
session_case surplus_no_part $surplus "FAIL hold_surplus: HOLD_PART is not set" HOLD_OUT="$work/surplus.txt" HOLD_PARTS=1 &
session_case surplus_bad_part $surplus "FAIL hold_surplus: part 1 of 1" HOLD_OUT="$work/surplus.txt" HOLD_PART=1 HOLD_PARTS=1 &
session_case surplus_no_spef $surplus "FAIL hold_surplus: cannot read" HOLD_OUT="$work/surplus.txt" HOLD_PART=0 HOLD_PARTS=1 HOLD_SPEF="$work/none.spef" &
session_case surplus_no_buffer $surplus "FAIL hold_surplus: no hold buffer" HOLD_OUT="$work/surplus.txt" HOLD_PART=0 HOLD_PARTS=1 STAGE_INPUT="$CASE_DB" &
wait
session_case removal_good $removal "hold_removal: 1 of the list removed" HOLD_LIST="$work/good.txt" HOLD_MARGIN=-100000 &
session_case removal_no_margin $removal "FAIL hold_removal: HOLD_MARGIN is not set" HOLD_LIST="$work/good.txt" &
session_case removal_missing $removal "FAIL hold_removal: hold2 is not a hold buffer" HOLD_LIST="$work/missing.txt" HOLD_MARGIN=-100000 &
session_case removal_register $removal "FAIL hold_removal: .* is not a hold buffer" HOLD_LIST="$work/register.txt" HOLD_MARGIN=-100000 &
wait

# VERDICTS
for name in surplus_good surplus_no_part surplus_bad_part surplus_no_spef surplus_no_buffer \
        removal_good removal_no_margin removal_missing removal_register; do
    if [ ! -f "$work/$name.result" ]; then
        echo "case $name: no result"
        failed=$((failed + 1))
    elif grep -q "expected '" "$work/$name.result"; then
        cat "$work/$name.result"
        failed=$((failed + 1))
    else
        cat "$work/$name.result"
        passed=$((passed + 1))
    fi
done

rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
