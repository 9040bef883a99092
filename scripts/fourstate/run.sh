#!/bin/sh
# Usage: scripts/fourstate/run.sh [PATCH...]
# Exit status 0 when no control output is unknown after reset, 1 when one is, 2 when the
# simulation cannot run. Patches are applied to a copy of the sources first.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/fourstate
cd "$root" || exit 2

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
models=$(python3 -c 'import tomllib; c = tomllib.load(open("signoff/mahseer_are.toml", "rb")); print(" ".join(f for m in c["macro"] for f in m["model"]))') || exit 2

rm -rf "$work/src"
mkdir -p "$work/src"
tar cf - $files $models | tar xf - -C "$work/src" || exit 2
for patch_file in "$@"; do
  patch -s -p1 -d "$work/src" < "$patch_file" || { echo "fourstate: $patch_file does not apply"; exit 2; }
done

cd "$work/src" || exit 2
if ! iverilog -g2012 -o "$work/sim.vvp" -s fourstate_tb "$root/scripts/fourstate/kit_cells.v" \
     $files $models "$root/scripts/fourstate/fourstate_tb.sv" > "$work/compile.log" 2>&1; then
  grep -i "error" "$work/compile.log"
  echo "fourstate: Icarus cannot compile the sources"
  exit 2
fi
vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
grep -v "^VCD" "$work/sim.log"

# An assertion of the RTL that fires counts as a failure too.
if grep -q "^ERROR" "$work/sim.log"; then
  exit 1
fi
grep -q "^FOURSTATE PASS" "$work/sim.log" && exit 0
grep -q "^FOURSTATE FAIL" "$work/sim.log" && exit 1
exit 2
