#!/bin/sh
# Probe N1 of the closure record, not a check: does the detailed router
# route trunk nets under a non-default rule clean on the seven-layer stack?
# A small placed design (gen.py: a tree of seven BUFx12f trunk nets 40 to
# 100 um long over 1,322 cells) is routed once per rule: 'legal' (0.12 um
# on M4 and M5, 0.16 um on M6 and M7, the kit's allowed widths, twice the
# spacing), 'space' (twice the spacing, width as drawn) and 'double' (twice
# the width and spacing, the rule of run F6, the control). Each case's
# violations by type come from count_drc.py and the drawn widths from
# measure.py and widths.py.
# Usage: scripts/probes/ndr_route/run.sh WORK_FOLDER [M4-M7|M6-M7]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=$1
layers=${2:-M4-M7}
mkdir -p "$work/runs"
cp "$here"/*.py "$here"/*.tcl "$here"/prep_tech.sh "$work"/
cd "$work"
sh prep_tech.sh
python3 gen.py
openroad -threads 4 -no_init -exit setup.tcl > setup.log 2>&1
[ "$layers" = M4-M7 ] || export NDR_CLOCK_LAYERS=$layers
for case in legal space double; do
  name=$case
  [ "$layers" = M4-M7 ] || name=${case}_$layers
  NDR_CASE=$case openroad -threads 4 -no_init -exit route.tcl > runs/$name.log 2>&1
  NDR_CASE=$case openroad -python -no_init measure.py > runs/$name.measure.log 2>&1
  python3 count_drc.py $name
  python3 widths.py $name
done
