#!/usr/bin/env bash
# usage: scripts/bist_netlist.sh [TOP_NETLIST SLICE_NETLIST]
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/checks/bist_netlist
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
minutes=${BIST_MINUTES:-60}
status=0
mkdir -p "$out"

fail() {
  echo "FAIL $*"
  status=1
}

# the bench's BIST run with its fault, as design.json gives it
plusargs=$(python3 -c 'import json; print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if "+test=bist" in p))') ||
  { echo "FAIL no +test=bist run in design.json"; echo "FAIL bist_netlist"; exit 1; }
fault_path=$(grep -oP '\+bist_fault_path=\K\S+' <<<"$plusargs")
fault_bit=$(grep -oP '\+bist_fault=\K\d+' <<<"$plusargs")
[[ -n $fault_path && -n $fault_bit ]] || fail "the BIST run in design.json injects no fault: $plusargs"

# cell models from the kit's typical Liberty; its clock gate has no function there, so the project's model stands in
cells=$out/cells.v
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz "$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
if ! yosys -q -l "$out/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") write_verilog -noattr $cells" \
    >/dev/null 2>&1; then
  echo "FAIL cell models from Liberty (log $out/cells.log)"
  echo "FAIL bist_netlist"
  exit 1
fi

# one run: name, top netlist, slice netlist
simulate() {
  local name=$1 top=$2 slice=$3
  for file in "$top" "$slice"; do
    [[ -f $file ]] || { fail "$name: $file is missing"; return; }
  done
  rm -rf "$out/$name"
  mkdir -p "$out/$name"

  # taps and fill have no function
  sed -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^;]*;$/d' "$top" >"$out/$name/top.v"
  sed -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^;]*;$/d' "$slice" >"$out/$name/slice.v"
  # the C++ of a gate netlist builds unoptimised: at -Os, three cores built 8 of the assembled design's 148 files in 7 minutes
  if ! timeout "$((minutes * 60))" verilator --binary --timing --timescale 1ns/1ps -j 3 -O1 \
      --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module nikau_tb --Mdir "$out/$name/obj" -o bench \
      rtl/rmc_pkg.sv tb/nikau_tb_fault.sv tb/nikau_tb_pkg.sv "$out/$name/top.v" "$out/$name/slice.v" macros/*.sv \
      "$cells" sim/ICGx1_ASAP7_75t_R.sv sim/ICGx2_ASAP7_75t_R.sv tb/nikau_tb_memory.sv tb/nikau_tb.sv \
      >"$out/$name/build.log" 2>&1; then
    grep -m 10 '%Error' "$out/$name/build.log"
    fail "$name: verilator stopped (log $out/$name/build.log)"
    return
  fi

  # shellcheck disable=SC2086
  timeout "$((minutes * 60))" "$out/$name/obj/bench" +verilator+rand+reset+2 +verilator+seed+1 $plusargs +period_ns=1 \
    >"$out/$name/run.log" 2>&1
  local code=$?
  ((code == 124)) && fail "$name: timed out after $minutes minutes"
  grep -E '^(FIGURE|bench:|BENCH)' "$out/$name/run.log" | sed "s/^/$name: /"

  # the bench fails unless BIST_FAIL names exactly the RAM with the stuck bit, and passes again without it
  if [[ $(grep -E '^BENCH (PASS|FAIL)' "$out/$name/run.log" | tail -n 1) == "BENCH PASS" ]] &&
      ! grep -q 'BENCH FAIL' "$out/$name/run.log" && grep -q '^FIGURE bist_cycles' "$out/$name/run.log"; then
    echo "PASS $name: BIST named $fault_path (BIST_FAIL bit $fault_bit) and passed once the fault was removed"
  else
    fail "$name: no BENCH PASS (log $out/$name/run.log)"
  fi
}

if (($# == 2)); then
  simulate given "$1" "$2"
else
  simulate synth build/nikau_rmc/synth.v build/rmc_slice/synth.v
  if [[ -f build/nikau_rmc/final.v && -f build/rmc_slice/final.v ]]; then
    simulate final build/nikau_rmc/final.v build/rmc_slice/final.v
  else
    fail "final: no routed netlist of each level (build/<level>/final.v), so the routed run was not made"
  fi
fi

((status == 0)) && echo "PASS bist_netlist" || echo "FAIL bist_netlist"
exit $status
