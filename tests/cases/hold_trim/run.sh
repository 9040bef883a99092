#!/bin/sh
# Cases of the hold trim's join (flow/hold_surplus.py) and driver
# (flow/hold_trim.sh): each bad input must fail on its own message, and a
# small good input must give the expected list. Figures are made up for the
# cases; columns as flow/hold_surplus.tcl writes them:
#   name driver slack_SS delay_SS slack_FF delay_FF start_FF end_FF start_arrival_FF arrival_FF required_FF
work=$(mktemp -d)
passed=0
failed=0

expect_fail() {
    name=$1 expected=$2
    shift 2
    if "$@" > "$work/out" 2>&1; then
        echo "case $name: passed, it must fail on '$expected'"
        failed=$((failed + 1))
    elif grep -q "$expected" "$work/out"; then
        echo "case $name: fails on '$expected'"
        passed=$((passed + 1))
    else
        echo "case $name: failed, but not on '$expected':"
        cat "$work/out"
        failed=$((failed + 1))
    fi
}

# hold1 keeps 10 ps less its delay everywhere; hold2 is driven by hold1 and
# keeps less than 5 ps at FF in shift mode; hold3 keeps 20 ps but its worst
# func path ends at r3/D.
cat > "$work/func.txt" <<'END'
# func
hold1 - 30.0 8.0 25.0 6.0 r0/CLK r1/D 10.0 40.0 15.0
hold2 hold1 30.0 8.0 25.0 6.0 r0/CLK r1/D 10.0 40.0 15.0
hold3 - 50.0 9.0 40.0 7.0 r2/CLK r3/D 10.0 60.0 20.0
END
cat > "$work/shift.txt" <<'END'
# shift
hold1 - 30.0 8.0 18.0 6.0 r0/CLK r1/SI 10.0 40.0 22.0
hold2 hold1 30.0 8.0 10.0 6.0 r0/CLK r1/SI 10.0 40.0 30.0
hold3 - - - - - - - - - -
END
echo "FF r3/D 2.00" > "$work/ends.txt"

if python3 flow/hold_surplus.py - - "$work/func.txt" "$work/shift.txt" --list "$work/list.txt" --failing "$work/ends.txt" > "$work/out" 2>&1 \
    && [ "$(tr '\n' ' ' < "$work/list.txt")" = "hold1 " ]; then
    echo "case good_list: lists hold1 alone"
    passed=$((passed + 1))
else
    echo "case good_list: expected the list 'hold1', got '$(tr '\n' ' ' < "$work/list.txt" 2>/dev/null)':"
    cat "$work/out"
    failed=$((failed + 1))
fi

sed 's/^hold3 .*/hold3 - 50.0 9.0 40.0 7.0 r2\/CLK r3\/D 10.0 60.0/' "$work/func.txt" > "$work/short_line.txt"
expect_fail short_line "unread line" python3 flow/hold_surplus.py - - "$work/short_line.txt" "$work/shift.txt"

sed 's/^hold1 - 30.0/hold1 - 3x.0/' "$work/func.txt" > "$work/bad_figure.txt"
expect_fail bad_figure "unread figures" python3 flow/hold_surplus.py - - "$work/bad_figure.txt" "$work/shift.txt"

sed 's/^hold2 hold1/hold2 hold9/' "$work/func.txt" > "$work/stray_driver.txt"
sed 's/^hold2 hold1/hold2 hold9/' "$work/shift.txt" > "$work/stray_driver_shift.txt"
expect_fail stray_driver "which the files do not list" python3 flow/hold_surplus.py - - "$work/stray_driver.txt" "$work/stray_driver_shift.txt"

grep -v '^hold3' "$work/shift.txt" > "$work/missing_buffer.txt"
expect_fail missing_buffer "lists 2 buffers" python3 flow/hold_surplus.py - - "$work/func.txt" "$work/missing_buffer.txt"

expect_fail empty_file "holds no buffer" python3 flow/hold_surplus.py - - /dev/null "$work/shift.txt"

echo "FF r3/D" > "$work/bad_ends.txt"
expect_fail bad_ends "unread line" python3 flow/hold_surplus.py - - "$work/func.txt" "$work/shift.txt" --list "$work/list.txt" --failing "$work/bad_ends.txt"

expect_fail no_database "no database" sh flow/hold_trim.sh "$work/none.odb" "$work/list.txt" "$work/trim"

touch "$work/bare.odb"
expect_fail no_extraction "no extraction" sh flow/hold_trim.sh "$work/bare.odb" "$work/list.txt" "$work/trim"

rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
