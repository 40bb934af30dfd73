#!/usr/bin/env bash
# usage: collar_scan.sh [COLLAR_SV]; the scan-mode read bypass of a RAM collar, in Icarus
set -u -o pipefail
cd "$(dirname "$0")/.."

collar=${1:-rtl/rmc_collar_1rw.sv}
out=build/checks/collar_scan
mkdir -p "$out"

if ! iverilog -g2012 -o "$out/sim" tb/nikau_tb_fault.sv rtl/rmc_pkg.sv "$collar" rtl/rmc_sram_256x128.sv \
    macros/fakeram_256x128.sv tests/collar/collar_scan_tb.sv >"$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "FAIL collar_scan: the simulation did not build"
  exit 1
fi

timeout 120 vvp -n "$out/sim" | tee "$out/run.log"
if grep -q '^PASS collar scan bypass' "$out/run.log" && ! grep -q '^FAIL' "$out/run.log"; then
  exit 0
fi
echo "FAIL collar_scan: the read data did not follow the observation flops in scan mode"
exit 1
