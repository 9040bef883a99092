#!/bin/sh
# Usage: scripts/probes/hold_removal.sh FOLDER TREE_MAX GRT_MAX
# Probe driver, not a check. FOLDER holds db.odb with its extraction as db.spef, and the
# files of scripts/probes/hold_surplus.tcl for both modes (func.txt, shift.txt). Each
# round lists the hold buffers that keep 5 ps without themselves, leaving out those whose
# worst path ends where an earlier round failed, removes them together in func mode
# (scripts/probes/hold_removal.tcl) and collects the endpoints under 5 ps. It stops when a
# round leaves none (then times the edited database in shift mode), when a round lists the
# same buffers as the one before (the failing endpoints end no listed buffer's worst path),
# or after eight rounds.
set -e
folder=$1
tree_max=$2
grt_max=$3
[ -f "$folder/db.odb" ] && [ -f "$folder/db.spef" ] && [ -f "$folder/func.txt" ] && [ -f "$folder/shift.txt" ] || {
  echo "FAIL hold_removal.sh: $folder lacks db.odb, db.spef, func.txt or shift.txt"; exit 1; }
run() {
  env FLOW_BUILD="$folder" PLATFORM_DIR=build/tech/asap7 THREADS=1 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" "$@" \
    openroad -threads 1 -no_init -exit -no_splash scripts/probes/hold_removal.tcl
}
failing=""
round=1
while [ $round -le 8 ]; do
  python3 scripts/probes/hold_surplus.py "$tree_max" "$grt_max" "$folder/func.txt" "$folder/shift.txt" \
    --list "$folder/list_$round.txt" $failing > /dev/null
  echo "round $round: $(wc -l < "$folder/list_$round.txt") buffers listed"
  if [ $round -gt 1 ] && cmp -s "$folder/list_$round.txt" "$folder/list_$((round - 1)).txt"; then
    echo "hold_removal.sh: round $round lists the same buffers as round $((round - 1)); stopped, see ends_$((round - 1)).txt"
    exit 1
  fi
  run FUNC_SDC=constraints/func.sdc STAGE_INPUT="$folder/db.odb" PROBE_LIST="$folder/list_$round.txt" \
    PROBE_MARGIN=5 PROBE_ENDS="$folder/ends_$round.txt" PROBE_OUT="$folder/edited.odb" \
    > "$folder/round_$round.log" 2>&1 || { echo "FAIL hold_removal.sh: round $round, see $folder/round_$round.log"; exit 1; }
  grep '^hold_removal: [0-9]' "$folder/round_$round.log"
  if [ ! -s "$folder/ends_$round.txt" ]; then
    ln -sf db.spef "$folder/edited.spef"
    run FUNC_SDC=constraints/shift.sdc STAGE_INPUT="$folder/edited.odb" PROBE_LIST=- PROBE_MARGIN=5 \
      PROBE_ENDS="$folder/ends_shift.txt" > "$folder/shift.log" 2>&1 || { echo "FAIL hold_removal.sh: shift timing"; exit 1; }
    grep '^hold_removal: [0-9]' "$folder/shift.log"
    exit 0
  fi
  failing="$failing --failing $folder/ends_$round.txt"
  round=$((round + 1))
done
echo "hold_removal.sh: endpoints still under 5 ps after eight rounds"
exit 1
