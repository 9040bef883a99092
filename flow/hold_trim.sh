#!/bin/sh
# Usage: flow/hold_trim.sh ROUTED_ODB LIST WORK
# Environment: PLATFORM_DIR, DONT_USE_CELLS, HOLD_PARTS (sessions per mode
# for the search, default 6), HOLD_SPEF (default: the .spef beside the
# database).
#
# HOLD TRIM
# Lists the hold buffers that the routed timing does not need, for the ECO
# stage (flow/eco.tcl) to remove before its repair. The repairs before
# routing buy hold against clock arrivals that their estimates put later
# than extraction does (runs record, hold-buffer probe HS1 on run F12), so
# part of that hold is spare once the design is routed.
#
# 1. flow/hold_surplus.tcl writes, for each hold buffer and each mode (func
#    and shift), the worst hold path through its output at SS and FF and the
#    buffer's own delay on it. The buffers are split over HOLD_PARTS
#    sessions per mode, run side by side, one thread each.
# 2. Rounds: flow/hold_surplus.py lists every buffer whose slack less its
#    own delay is at least 5 ps at every corner and mode, leaving out those
#    whose worst func path ends at an endpoint that an earlier round pushed
#    under 5 ps. flow/hold_removal.tcl removes the list in a session of its
#    own and times func mode. A round is taken when it puts no endpoint
#    under 5 ps that was not under 5 ps before; when a round lists the same
#    buffers as the one before, it is taken if those new endpoints all keep
#    0 ps or more, since the ECO's hold repair lifts them to 5 ps.
#    Otherwise the next round leaves out more; after eight rounds nothing
#    is removed.
# 3. The taken round's database is timed in shift mode. If that puts an
#    endpoint under 0 ps that was not under 0 ps before, nothing is removed.
#
# LIST receives the names to remove, one a line, and may be empty; the
# reasons are in WORK/summary.txt and the stage's log. A helper that fails
# to run fails the stage.
set -e
export LC_ALL=C
routed=$1
list=$2
work=$3
[ -n "$routed" ] && [ -n "$list" ] && [ -n "$work" ] || { echo "FAIL hold_trim: usage: flow/hold_trim.sh ROUTED_ODB LIST WORK"; exit 1; }
spef=${HOLD_SPEF:-${routed%.odb}.spef}
parts=${HOLD_PARTS:-6}
margin=5
[ -f "$routed" ] || { echo "FAIL hold_trim: no database $routed"; exit 1; }
[ -f "$spef" ] || { echo "FAIL hold_trim: no extraction $spef"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
summary="$work/summary.txt"
note() {
  echo "hold_trim: $*"
  echo "$*" >> "$summary"
}

session() {
  log=$1
  script=$2
  shift 2
  env FLOW_BUILD="$work" THREADS=1 HOLD_SPEF="$spef" "$@" \
    openroad -threads 1 -no_init -exit -no_splash "$script" > "$log" 2>&1
}

# The endpoints under a slack in an ends file, as "corner endpoint".
below() {
  awk -v limit="$2" '$3 < limit { print $1, $2 }' "$1" | sort -u
}

# SEARCH
# Both modes' parts and the timing of the untouched database in both modes
# run side by side.
pids=""
for mode in func shift; do
  part=0
  while [ $part -lt "$parts" ]; do
    session "$work/surplus_${mode}_$part.log" flow/hold_surplus.tcl FUNC_SDC=constraints/$mode.sdc \
      STAGE_INPUT="$routed" HOLD_OUT="$work/surplus_${mode}_$part.txt" HOLD_PART=$part HOLD_PARTS="$parts" &
    pids="$pids $!"
    part=$((part + 1))
  done
  session "$work/before_$mode.log" flow/hold_removal.tcl FUNC_SDC=constraints/$mode.sdc \
    STAGE_INPUT="$routed" HOLD_LIST=- HOLD_MARGIN=$margin HOLD_ENDS="$work/before_$mode.ends" &
  pids="$pids $!"
done
failed=0
for pid in $pids; do
  wait "$pid" || failed=1
done
if [ $failed -ne 0 ]; then
  grep -l -E '^FAIL|ERROR' "$work"/*.log | sed 's/^/FAIL hold_trim: see /'
  echo "FAIL hold_trim: a search or timing session failed"
  exit 1
fi
for mode in func shift; do
  : > "$work/$mode.txt"
  part=0
  while [ $part -lt "$parts" ]; do
    cat "$work/surplus_${mode}_$part.txt" >> "$work/$mode.txt"
    part=$((part + 1))
  done
  [ -f "$work/before_$mode.ends" ] || { echo "FAIL hold_trim: no $work/before_$mode.ends"; exit 1; }
  note "before, $mode: $(grep '^hold_removal: before' "$work/before_$mode.log" | sed 's/^hold_removal: before: //')"
done
python3 flow/hold_surplus.py - - "$work/func.txt" "$work/shift.txt" > "$work/join.txt"
cat "$work/join.txt" >> "$summary"
below "$work/before_func.ends" $margin > "$work/before_func.under"
below "$work/before_shift.ends" 0 > "$work/before_shift.under"

# ROUNDS
taken=""
failing=""
round=1
while [ $round -le 8 ]; do
  python3 flow/hold_surplus.py - - "$work/func.txt" "$work/shift.txt" --list "$work/list_$round.txt" $failing > /dev/null
  count=$(wc -l < "$work/list_$round.txt")
  if [ "$count" -eq 0 ]; then
    note "round $round: no buffer listed"
    break
  fi
  same=0
  if [ $round -gt 1 ] && cmp -s "$work/list_$round.txt" "$work/list_$((round - 1)).txt"; then
    same=1
    cp "$work/round_$((round - 1)).ends" "$work/round_$round.ends"
    cp "$work/round_$((round - 1)).log" "$work/round_$round.log"
    ln -sf "round_$((round - 1)).odb" "$work/round_$round.odb"
  else
    session "$work/round_$round.log" flow/hold_removal.tcl FUNC_SDC=constraints/func.sdc \
      STAGE_INPUT="$routed" HOLD_LIST="$work/list_$round.txt" HOLD_MARGIN=$margin \
      HOLD_ENDS="$work/round_$round.ends" HOLD_OUT="$work/round_$round.odb" \
      || { echo "FAIL hold_trim: round $round, see $work/round_$round.log"; exit 1; }
    [ -f "$work/round_$round.ends" ] && [ -f "$work/round_$round.odb" ] || { echo "FAIL hold_trim: round $round wrote no ends or database"; exit 1; }
  fi
  below "$work/round_$round.ends" $margin | comm -23 - "$work/before_func.under" > "$work/round_$round.new"
  new=$(wc -l < "$work/round_$round.new")
  worst_new=$(awk 'NR == FNR { new[$1 " " $2] = 1; next } ($1 " " $2) in new { print $3 }' "$work/round_$round.new" "$work/round_$round.ends" | sort -g | head -1)
  note "round $round: $count buffers listed, $new endpoints newly under $margin ps (worst ${worst_new:--}); $(grep '^hold_removal: [0-9]' "$work/round_$round.log" | sed 's/^hold_removal: //')"
  if [ "$new" -eq 0 ]; then
    taken=$round
    break
  fi
  if [ $same -eq 1 ]; then
    if awk -v w="$worst_new" 'BEGIN { exit !(w >= 0) }'; then
      taken=$round
    else
      note "round $round lists the same buffers as round $((round - 1)) and leaves endpoints under 0 ps"
    fi
    break
  fi
  awk 'NR == FNR { new[$1 " " $2] = 1; next } ($1 " " $2) in new' "$work/round_$round.new" "$work/round_$round.ends" > "$work/round_$round.failing"
  failing="$failing --failing $work/round_$round.failing"
  round=$((round + 1))
done

# SHIFT MODE
if [ -n "$taken" ]; then
  session "$work/shift_after.log" flow/hold_removal.tcl FUNC_SDC=constraints/shift.sdc \
    STAGE_INPUT="$work/round_$taken.odb" HOLD_LIST=- HOLD_MARGIN=$margin HOLD_ENDS="$work/shift_after.ends" \
    || { echo "FAIL hold_trim: shift timing, see $work/shift_after.log"; exit 1; }
  [ -f "$work/shift_after.ends" ] || { echo "FAIL hold_trim: no $work/shift_after.ends"; exit 1; }
  below "$work/shift_after.ends" 0 | comm -23 - "$work/before_shift.under" > "$work/shift_after.new"
  note "shift mode after round $taken: $(grep '^hold_removal: [0-9]' "$work/shift_after.log" | sed 's/^hold_removal: //')"
  if [ -s "$work/shift_after.new" ]; then
    note "shift mode: $(wc -l < "$work/shift_after.new") endpoints newly under 0 ps; nothing is removed"
    taken=""
  fi
fi
if [ -n "$taken" ]; then
  cp "$work/list_$taken.txt" "$list"
  note "taken: round $taken, $(wc -l < "$list") hold buffers to remove"
else
  : > "$list"
  note "taken: none, no hold buffer is removed"
fi
rm -f "$work"/round_*.odb
