#!/usr/bin/env bash
# usage: scripts/gate_duty.sh [RTL_DIR [OUT_DIR]]
# enable duty of each candidate register group and of every clock gate over the bench's workload run, from the
# locked bench with scripts/gate_duty.sv bound in; built as eco/b0_bench.sh builds the bench
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/gate_duty}
bench=tb/xs_coder_tb.sv
srams=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "FAIL gate duty: $*"
  exit 1
}

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open("design.json"))["files"]))' "$rtl")
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module xs_coder_tb --Mdir "$out/obj" -o bench -j "${THREADS:-4}" \
  $files "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$bench" scripts/gate_duty.sv > "$out/build.log" 2>&1 \
  || fail "the bench does not build, see $out/build.log"

# the workload run as sign-off's activity check runs it
log=$out/workload.log
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=8.333 > "$log" 2>&1 || true
[ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] || fail "the workload run did not pass, see $log"
grep -q "^DUTY |" "$log" || fail "the probe printed no table, see $log"

grep "^DUTY" "$log" | sed 's/^DUTY //'
echo
echo "clock gates, enable duty"
grep "^ENABLE |" "$log" | sed 's/^ENABLE | xs_coder_tb\.dut\./| /; s/\.u_gate_enable_duty / /' | sort
