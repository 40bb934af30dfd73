#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/ci
cores=${CI_CORES:-$(nproc)}
rm -rf "$out"
mkdir -p "$out"

# a step passes when its command exits 0 within its minutes
step() {
  local name=$1 minutes=$2
  shift 2
  timeout --kill-after=60 $((minutes * 60)) "$@" >"$out/$name.log" 2>&1
  local status=$?
  {
    echo "== $name"
    tail -n 25 "$out/$name.log"
    if ((status == 0)); then
      echo "PASS $name"
    else
      ((status == 124)) && echo "timed out after $minutes minutes"
      echo "FAIL $name (exit $status, log $out/$name.log)"
    fi
  } >"$out/$name.result"
  cat "$out/$name.result"
  return $status
}

# a bad input passes when its check exits 1 and names each expected failure
refused() {
  local name=$1 expected=$2
  shift 2
  timeout --kill-after=60 600 "$@" >"$out/$name.log" 2>&1
  local status=$?
  local missing=()
  for item in $expected; do
    grep -q "^FAIL $item:" "$out/$name.log" || missing+=("$item")
  done
  {
    echo "== $name"
    cat "$out/$name.log"
    if ((status == 1 && ${#missing[@]} == 0)); then
      echo "PASS $name (refused as expected)"
    else
      echo "FAIL $name (exit $status; not reported: ${missing[*]:-none})"
    fi
  } >"$out/$name.result"
  cat "$out/$name.result"
}

# a listed miss runs in full; its own failure counts as a miss while signoff/pending has its row, and a pass with
# the row still there fails, so that the list stays true
listed() {
  local name=$1 minutes=$2
  shift 2
  step "$name" "$minutes" "$@"
  local status=$?
  local row=no
  grep -q "^$name " signoff/pending && row=yes
  if ((status == 1)) && [[ $row == yes ]] && [[ $(tail -n 1 "$out/$name.log") == "FAIL $name" ]]; then
    echo "MISS $name (listed in signoff/pending)" | tee -a "$out/$name.result"
  elif ((status == 0)) && [[ $row == yes ]]; then
    echo "FAIL $name (passes, but signoff/pending still lists it)" | tee -a "$out/$name.result"
  fi
}

# sources, bench, coverage and mutants
function_group() {
  step model_tests 10 python3 -m pytest -q tests/model
  step slice_function 30 signoff run signoff/rmc_slice.toml --only lock,design,bench -j 4 --out "$out/so_slice_function"
  step top_function 60 signoff run signoff/nikau_rmc.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/so_top_function"
}

# top netlist
top_group() {
  step top_synth 45 make synth-nikau_rmc
  step top_early 30 signoff run signoff/nikau_rmc.toml --early build/nikau_rmc/synth.v -j 2 --out "$out/so_top_early"
  step top_vt_mix 10 python3 scripts/vt_mix.py build/nikau_rmc/synth.v
}

# slice through placement, then the top floorplan on the placed slice's abstract
layout_group() {
  step slice_place 90 make THREADS=6 place-rmc_slice
  step slice_early 30 signoff run signoff/rmc_slice.toml --early build/rmc_slice/place.odb -j 2 --out "$out/so_slice_early"
  step slice_targets 20 python3 scripts/check_targets.py rmc_slice --settings flow/rmc_slice.mk \
    --floorplan build/rmc_slice/floorplan.odb --placed build/rmc_slice/place.odb
  step slice_vt_mix 10 python3 scripts/vt_mix.py build/rmc_slice/place.odb
  wait_for top_synth
  step top_floorplan 45 make THREADS=6 VIEW_STAGE=place floorplan-nikau_rmc
  step top_targets 20 python3 scripts/check_targets.py nikau_rmc --settings flow/nikau_rmc.mk \
    --floorplan build/nikau_rmc/floorplan.odb
}

# bad inputs that the project's checks must refuse
refusal_group() {
  step bad_slice_build 10 env CASE_DIR="$out/bad_slice" openroad -no_splash -exit tests/cases/bad_slice.tcl
  refused bad_slice_targets "settings/aspect outline/aspect/placed pins/spine_edge macros/pairs chains/balance" \
    python3 scripts/check_targets.py rmc_slice --settings tests/cases/bad_slice_settings.mk \
    --floorplan "$out/bad_slice/floorplan.odb" --placed "$out/bad_slice/place.odb"
  refused bad_vt_mix "vt_mix" python3 scripts/vt_mix.py tests/cases/slvt_heavy.v
  step collar_scan 10 bash scripts/collar_scan.sh
  listed miss_trackers 60 env TRACKER_JOBS=3 bash tests/miss_trackers.sh
  sed 's/assign rdata = scan_mode ? observe : ram_rdata;/assign rdata = ram_rdata;/' rtl/rmc_collar_1rw.sv \
    >"$out/collar_without_bypass.sv"
  refused bad_collar_scan "collar_scan" bash scripts/collar_scan.sh "$out/collar_without_bypass.sv"
  local tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
  step def_wires 5 python3 flow/def_wires.py tests/cases/short_wire_straight.def "$tech_lef"
  refused bad_def_wires "def_wires" python3 flow/def_wires.py tests/cases/short_wire_bend.def "$tech_lef"
  step tied_outputs 2 python3 scripts/tied_outputs.py --check
  sed 's/localparam int MISS_TRACKERS = [0-9]*/localparam int MISS_TRACKERS = 16/' rtl/rmc_slice_pkg.sv >"$out/slice_16_trackers.sv"
  refused bad_tied_outputs "tied_outputs" python3 scripts/tied_outputs.py --check --rtl "$out/slice_16_trackers.sv"
}

# a step of another group is done when its result is written
wait_for() {
  until [[ -f "$out/$1.result" ]]; do
    sleep 10
  done
}

function_group >"$out/function_group.txt" 2>&1 &
top_group >"$out/top_group.txt" 2>&1 &
layout_group >"$out/layout_group.txt" 2>&1 &
refusal_group >"$out/refusal_group.txt" 2>&1 &
wait

cat "$out"/*_group.txt
# the last line of each result is its verdict
passed=0
failed=0
missed=0
for result in "$out"/*.result; do
  case $(tail -n 1 "$result") in
    PASS*) passed=$((passed + 1)) ;;
    MISS*) missed=$((missed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
expected=22
if ((passed + failed + missed != expected)); then
  echo "FAIL ci: $((passed + failed + missed)) results of $expected steps"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed, $missed listed misses"
((failed == 0))
