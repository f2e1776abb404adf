#!/usr/bin/env bash
# usage: eco/b0_regs.sh RTL_DIR OUT_DIR
# the register file's no-fit bit on its own, cycle by cycle
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=$1
out=$2
command -v verilator > /dev/null || { echo "FAIL regs: verilator not found"; exit 1; }
mkdir -p "$out"
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module b0_regs_tb \
  --Mdir "$out/obj" -o bench "$rtl/xs_pkg.sv" "$rtl/xs_sync.sv" "$rtl/xs_regs.sv" eco/b0_regs_tb.sv \
  > "$out/build.log" 2>&1 || { echo "FAIL regs: the bench does not build, see $out/build.log"; exit 1; }
"$out/obj/bench" +verilator+seed+1 > "$out/run.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$out/run.log" || true
[ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "BENCH PASS" ]
