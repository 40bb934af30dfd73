#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/ci
cores=${CI_CORES:-$(nproc)}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# a step passes when its command exits 0 within its minutes
step() {
  local name=$1 minutes=$2
  shift 2
  echo "== $name"
  timeout --kill-after=60 $((minutes * 60)) "$@" >"$out/$name.log" 2>&1
  local status=$?
  tail -n 25 "$out/$name.log"
  if ((status == 0)); then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    ((status == 124)) && echo "timed out after $minutes minutes"
    echo "FAIL $name (exit $status, log $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# a bad input passes when its check exits 1 and names each expected failure
refused() {
  local name=$1 expected=$2
  shift 2
  echo "== $name"
  timeout --kill-after=60 600 "$@" >"$out/$name.log" 2>&1
  local status=$?
  cat "$out/$name.log"
  local missing=()
  for item in $expected; do
    grep -q "^FAIL $item:" "$out/$name.log" || missing+=("$item")
  done
  if ((status == 1 && ${#missing[@]} == 0)); then
    echo "PASS $name (refused as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status; not reported: ${missing[*]:-none})"
    failed=$((failed + 1))
  fi
}

# reference model
step model_tests 10 python3 -m pytest -q tests/model

# sources, bench, coverage and mutants
step slice_function 30 signoff run signoff/rmc_slice.toml --only lock,design,bench -j "$cores" --out "$out/so_slice_function"
step top_function 60 signoff run signoff/nikau_rmc.toml --only lock,design,bench,coverage,mutants -j "$cores" \
  --out "$out/so_top_function"

# slice through global placement
step slice_place 90 make place-rmc_slice
step slice_early 30 signoff run signoff/rmc_slice.toml --early build/rmc_slice/place.odb -j "$cores" --out "$out/so_slice_early"

# top from its netlist
step top_synth 45 make synth-nikau_rmc
step top_early 30 signoff run signoff/nikau_rmc.toml --early build/nikau_rmc/synth.v -j "$cores" --out "$out/so_top_early"

# floorplan and scan targets; the top is floorplanned on the placed slice's abstract
step slice_targets 20 python3 scripts/check_targets.py rmc_slice --settings flow/rmc_slice.mk \
  --floorplan build/rmc_slice/floorplan.odb --placed build/rmc_slice/place.odb
step top_floorplan 45 make floorplan-nikau_rmc
step top_targets 20 python3 scripts/check_targets.py nikau_rmc --settings flow/nikau_rmc.mk \
  --floorplan build/nikau_rmc/floorplan.odb
step bad_slice_build 10 env CASE_DIR="$out/bad_slice" openroad -no_splash -exit tests/cases/bad_slice.tcl
refused bad_slice_targets "settings/aspect outline/aspect/placed pins/spine_edge macros/pairs chains/balance" \
  python3 scripts/check_targets.py rmc_slice --settings tests/cases/bad_slice_settings.mk \
  --floorplan "$out/bad_slice/floorplan.odb" --placed "$out/bad_slice/place.odb"

# threshold mix
step slice_vt_mix 10 python3 scripts/vt_mix.py build/rmc_slice/place.odb
step top_vt_mix 10 python3 scripts/vt_mix.py build/nikau_rmc/synth.v
refused bad_vt_mix "vt_mix" python3 scripts/vt_mix.py tests/cases/slvt_heavy.v

echo "$passed passed, $failed failed"
((failed == 0))
