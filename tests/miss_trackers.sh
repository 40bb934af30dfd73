#!/usr/bin/env bash
# usage: tests/miss_trackers.sh [COUNT ...]
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/miss_trackers
jobs=${TRACKER_JOBS:-3}
counts=("$@")
((${#counts[@]} > 0)) || counts=(8 9 12 16 17 20 22 24)
status=0

fail() {
  echo "FAIL $*"
  status=1
}

# sign-off builds the bench with the design's own defaults, so each count gets a copy of the RTL
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  design.json)
((${#design[@]} > 0 && ${#bench[@]} > 0)) || { echo "FAIL miss_trackers: no files in design.json"; exit 1; }

for count in "${counts[@]}"; do
  dir=$out/$count
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "${design[@]}" "$dir/rtl/"
  sed -i -E "s/(localparam int MISS_TRACKERS = )8\b/\1$count/" "$dir/rtl/rmc_slice_pkg.sv"
  if ! grep -q "localparam int MISS_TRACKERS = $count\b" "$dir/rtl/rmc_slice_pkg.sv"; then
    fail "$count: no MISS_TRACKERS of 8 in rtl/rmc_slice_pkg.sv"
    continue
  fi

  copies=()
  for file in "${design[@]}"; do
    copies+=("$dir/rtl/$(basename "$file")")
  done
  sources=(tb/nikau_tb_fault.sv tb/nikau_tb_pkg.sv macros/*.sv sim/ICGx1_ASAP7_75t_R.sv "${copies[@]}")
  for file in "${bench[@]}"; do
    [[ $file == tb/nikau_tb_fault.sv || $file == tb/nikau_tb_pkg.sv ]] || sources+=("$file")
  done

  # the options of the sign-off bench build, without optimisation of the generated code, because gcc takes about
  # half an hour over the bench's one long test process at -O1 on a loaded machine and about a minute at -O0; an
  # elaboration error stops verilator with a non-zero exit
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups "$jobs" \
      --output-split-cfuncs 1000 -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir "$dir/obj" --prefix Vbench --top-module nikau_tb -o bench \
      -Itb "-I$dir/rtl" "${sources[@]}" >"$dir/build.log" 2>&1; then
    grep -m 5 -E '%Error' "$dir/build.log"
    fail "$count: verilator stopped (log $dir/build.log)"
    continue
  fi

  runs=("+test=fetches +trackers=$count +seed=4" "+test=latency +seed=2" "+test=overflow +seed=4"
    "+test=random +stress=1 +seed=8" "+test=late_writes,shared_limit +trackers=$count +seed=14")

  # the default count is run by sign-off's bench, so here it gets the slow host path traffic alone, on seeds that hold
  # one set's chain for over 6,000 cycles
  if ((count == 8)); then
    runs=("+test=random +stress=2 +seed=44" "+test=random +stress=2 +seed=46")
  fi

  # at the largest count two busy slices already fill the write cap, and random traffic holds back the host path
  if ((count == 24)); then
    runs+=("+test=late_writes +late_slices=2 +late_latency=200 +seed=15")
    for seed in 21 22 23 24; do
      runs+=("+test=random +stress=2 +seed=$seed")
    done
  fi
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    # shellcheck disable=SC2086
    timeout 600 "$dir/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 >"$dir/$name.log" 2>&1
    code=$?
    grep -E '^(FIGURE|bench: .*in flight|bench: cycle [0-9]+:)' "$dir/$name.log" | head -n 24 | sed "s/^/$count $name: /"
    if ((code == 0)) && grep -qx 'BENCH PASS' "$dir/$name.log" && ! grep -qE 'BENCH FAIL|%Error' "$dir/$name.log"; then
      echo "PASS $count $name"
    else
      fail "$count $name (exit $code, log $dir/$name.log)"
    fi
  done
done

((status == 0)) && echo "PASS miss_trackers" || echo "FAIL miss_trackers"
exit $status
