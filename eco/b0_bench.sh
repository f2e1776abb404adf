#!/usr/bin/env bash
# usage: eco/b0_bench.sh RTL_DIR BENCH OUT_DIR "PLUSARGS" ...
# builds the bench with Verilator as the sign-off's bench check does, and runs it once for each plusargs entry
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=$1
bench=$2
out=$3
shift 3
srams=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period_ns=8.333

fail() {
  echo "FAIL bench: $*"
  exit 1
}

[ $# -gt 0 ] || fail "no runs given"
command -v verilator > /dev/null || fail "verilator not found"
for file in "$bench" "$rtl/xs_pkg.sv" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || fail "$file is missing"
done

# design files in the order of design.json, read from the given folder
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open("design.json"))["files"]))' "$rtl")
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$(basename "$bench" .sv)" --Mdir "$out/obj" -o bench -j "${THREADS:-3}" \
  $files "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$bench" > "$out/build.log" 2>&1 \
  || fail "the bench does not build, see $out/build.log"

status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
  log=$out/$name.log
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1 || true
  verdict=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|Assertion failed|%Error|\\\$error" "$log" \
     && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -vE '^(- |FIGURE)' "$log" | grep -v '^BENCH' | tail -1)"
    status=1
  fi
done
exit $status
