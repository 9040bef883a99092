#!/bin/sh
# Workload throughput of the bench built at each INGRESS_DEPTH from 2 to 6.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/depths
cd "$root" || exit 2
mkdir -p "$work"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
models=$(python3 -c 'import tomllib; c = tomllib.load(open("signoff/mahseer_are.toml", "rb")); print(" ".join(f for m in c["macro"] for f in m["model"]))') || exit 2

# Verilator sets parameters of the top only, so a copy of the bench takes the depth and passes
# it on to the design.
sed -e 's/^module mahseer_are_tb;/module mahseer_are_tb #(parameter int INGRESS_DEPTH = 2);/' \
    -e 's/^  mahseer_are dut (/  mahseer_are #(.INGRESS_DEPTH(INGRESS_DEPTH)) dut (/' \
    tb/mahseer_are_tb.sv > "$work/mahseer_are_tb.sv"
if ! grep -q '^module mahseer_are_tb #(parameter int INGRESS_DEPTH' "$work/mahseer_are_tb.sv" ||
   ! grep -q '^  mahseer_are #(.INGRESS_DEPTH(INGRESS_DEPTH)) dut' "$work/mahseer_are_tb.sv"; then
  echo "depths: the bench copy does not take the depth"
  exit 2
fi

status=0
printf "%-6s %-16s %-28s %s\n" depth update_rate_pct update_rate_with_drains_pct bench
for depth in 2 3 4 5 6; do
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module mahseer_are_tb -GINGRESS_DEPTH=$depth -Mdir "$work/obj$depth" -o bench \
       scripts/fourstate/kit_cells.v $files $models tb/are_model.sv "$work/mahseer_are_tb.sv" \
       > "$work/build$depth.log" 2>&1; then
    echo "depths: build at depth $depth failed, see $work/build$depth.log"
    exit 2
  fi

  # The 0.99 target is set for the delivered INGRESS_DEPTH of 2, so the others run with
  # depth_sweep.
  sweep=+depth_sweep
  [ $depth -eq 2 ] && sweep=
  "$work/obj$depth/bench" +test=workload $sweep +period_ns=1.176 > "$work/run$depth.log" 2>&1
  rate=$(awk '/^FIGURE update_rate_pct/ {print $3}' "$work/run$depth.log")
  drains=$(awk '/^FIGURE update_rate_with_drains_pct/ {print $3}' "$work/run$depth.log")
  verdict=$(grep -o "BENCH [A-Z]*" "$work/run$depth.log" | tail -1)
  printf "%-6s %-16s %-28s %s\n" $depth "${rate:-none}" "${drains:-none}" "${verdict:-none}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
