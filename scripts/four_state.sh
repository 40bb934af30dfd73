#!/usr/bin/env bash
# usage: scripts/four_state.sh [DESIGN_JSON]
set -u -o pipefail
cd "$(dirname "$0")/.."

design=${1:-design.json}
out=build/checks/four_state
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
minutes=${FOUR_STATE_MINUTES:-20}
status=0
mkdir -p "$out"

fail() {
  echo "FAIL $*"
  status=1
}

# one simulation: name, then the sources
simulate() {
  local name=$1
  shift
  for file in "$@"; do
    [[ -f $file ]] || { fail "$name: $file is missing"; return; }
  done
  if ! timeout "$((minutes * 60))" iverilog -g2012 -s four_state_tb -o "$out/$name.vvp" "$@" scripts/four_state_tb.sv \
      >"$out/$name.compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/$name.compile.log" | tail -n 20
    fail "$name: iverilog stopped (log $out/$name.compile.log)"
    return
  fi
  timeout "$((minutes * 60))" vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
  local code=$?
  grep -E '^(FAIL|four-state:|FOUR STATE)' "$out/$name.log" | sed "s/^/$name: /"
  ((code == 124)) && fail "$name: timed out after $minutes minutes"

  # every valid and ready output of the top and lite_phase must have been checked
  for port in $(grep -oE 'output +logic( +\[[^]]*\])? +[a-z_]*(valid|ready|phase)\b' rtl/nikau_rmc.sv |
      awk '{print $NF}'); do
    grep -qx "checked $port" "$out/$name.log" || fail "$name: $port was not checked"
  done
  grep -qx 'FOUR STATE PASS' "$out/$name.log" || fail "$name: no FOUR STATE PASS (log $out/$name.log)"
}

# rtl
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
((${#files[@]} > 0)) || fail "rtl: no files in $design"
simulate rtl tb/nikau_tb_fault.sv "${files[@]}" macros/*.sv sim/ICGx1_ASAP7_75t_R.sv

# synthesized netlists; the kit models RVT only, so the other thresholds take its cells
if [[ $design != design.json ]]; then
  echo "note: netlists are simulated with design.json only"
elif [[ -f build/nikau_rmc/synth.v ]]; then
  for level in rmc_slice nikau_rmc; do
    if [[ -f build/$level/synth.v ]]; then
      sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "build/$level/synth.v" >"$out/${level}_synth.v"
    else
      fail "netlist: build/$level/synth.v is missing"
    fi
  done
  simulate netlist tb/nikau_tb_fault.sv "$out/nikau_rmc_synth.v" "$out/rmc_slice_synth.v" macros/*.sv \
    "$kit"/asap7sc7p5t_*_RVT_*.v
else
  echo "note: build/nikau_rmc/synth.v does not exist, so only the RTL was simulated"
fi

((status == 0)) && echo "PASS four_state" || echo "FAIL four_state"
exit $status
