#!/bin/sh
# Each case copies the CI flow's logs and reports, plants one fault, and the
# verdict must fail on that fault's own line.
build=${1:-build/flow}
work=$(mktemp -d)
passed=0
failed=0

plant() {
    name=$1 expected=$2
    rm -rf "$work/case"
    mkdir -p "$work/case/logs" "$work/case/reports"
    cp "$build"/logs/ci_*.log "$work/case/logs/" || exit 2
    cp "$build"/reports/ci_*.rpt "$work/case/reports/" || exit 2
    case $name in
        unmatched) echo "[WARNING STA-0366] port 'rx_upd_grad_typo' not found." >> "$work/case/logs/ci_func.log" ;;
        unconstrained) echo "Warning: There are 3 unconstrained endpoints." >> "$work/case/reports/ci_func_unconstrained.rpt" ;;
        illegal_macro) sed -i '0,/^legal /s/^legal /illegal /' "$work/case/reports/ci_macros.rpt" ;;
        supply) sed -i 's/^supply pins unconnected: 0$/supply pins unconnected: 4/' "$work/case/reports/ci_supply.rpt" ;;
        missing_report) rm "$work/case/reports/ci_func_unconstrained.rpt" ;;
    esac
    if tclsh flow/ci_verdict.tcl "$work/case" > "$work/out" 2>&1; then
        echo "case $name: the verdict passed, it must fail on $expected"
        failed=$((failed + 1))
    elif grep -q "^FAIL $expected" "$work/out"; then
        echo "case $name: fails on $expected"
        passed=$((passed + 1))
    else
        echo "case $name: failed, but not on $expected"
        failed=$((failed + 1))
    fi
}

plant unmatched sdc:func:matched
plant unconstrained timing:unconstrained
plant illegal_macro macros:legal
plant supply supply:pins
plant missing_report timing:unconstrained
rm -rf "$work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
