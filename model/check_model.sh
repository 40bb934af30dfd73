#!/bin/bash
# usage: check_model.sh MODEL.m NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the counterexample that the variant must produce
set -u
model=$1
name=$2
expect=$3
shift 3
build=${MODEL_BUILD:-build/model}
mkdir -p "$build"

cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$build/$name.m" || { echo "$name: no constant $constant"; exit 1; }
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

rumur --threads "${MODEL_THREADS:-2}" --deadlock-detection=stuck --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 \
  || { cat "$build/$name.rumur.log"; echo "$name: rumur failed"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 \
  || { cat "$build/$name.cc.log"; echo "$name: compile failed"; exit 1; }

start=$(date +%s)
timeout "${MODEL_TIMEOUT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time-out after $seconds s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states, $seconds s"
    exit 0
  fi
  grep -A2 "error trace for" "$build/$name.log"
  echo "$name: FAIL, $states, $seconds s (trace in $build/$name.log)"
  exit 1
fi
if [ $status -ne 0 ] && grep -A2 "error trace for" "$build/$name.log" | grep -qF "$expect"; then
  echo "$name: counterexample as expected ($expect), $states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the counterexample \"$expect\" (log in $build/$name.log)"
exit 1
