#!/bin/sh
set -u
model=$1
name=$2
expect=$3
shift 3

build=build/model/$name
mkdir -p "$build"
rm -f "$build"/*

python3 model/variant.py "model/$model.m" "$build/$name.m" "$@" || exit 1
rumur --threads 4 --deadlock-detection stuck --set-capacity 268435456 \
  "$build/$name.m" -o "$build/$name.c" > "$build/rumur.log" 2>&1 || {
  echo "$name: rumur failed, see $build/rumur.log"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

if [ $status -eq 124 ]; then
  echo "$name: FAIL, over 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  exit 1
fi
if [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
  python3 model/trace.py "$build/$name.log" "$build/$name.m" > "$build/$name.trace"
  echo "$name: fails as expected ($expect), $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, \"$expect\" not reported, see $build/$name.log"
exit 1
