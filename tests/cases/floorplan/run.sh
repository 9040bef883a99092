#!/bin/sh
passed=0
failed=0
log=$(mktemp)
while read -r name database settings edit expected; do
    case "$database" in
        floorplan) db="$BUILD/2_5_taps.odb"; scope=floorplan ;;
        unstitched) db="$BUILD/2_6_scan.odb"; scope=placed ;;
        *) db="$PLACED_DB"; scope=placed ;;
    esac
    [ "$edit" = "-" ] && edit=""
    # The case must fail, and on its own check.
    if CHECK_SETTINGS="$settings" CHECK_DB="$db" CHECK_SCOPE="$scope" CHECK_EDIT="$edit" \
        openroad -threads "$THREADS" -no_init -exit -no_splash scripts/check_floorplan.tcl >"$log" 2>&1; then
        echo "case $name: the check passed, it must fail on $expected"
        failed=$((failed + 1))
    elif grep -q "^FAIL $expected:" "$log"; then
        echo "case $name: fails on $expected"
        passed=$((passed + 1))
    else
        echo "case $name: failed, but not on $expected:"
        grep "^FAIL" "$log" | head -5
        failed=$((failed + 1))
    fi
done < tests/cases/floorplan/cases.txt
rm -f "$log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
