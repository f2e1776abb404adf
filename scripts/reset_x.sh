#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-$root/build/xs_coder/results/ihp-sg13g2/xs_coder/base/1_2_yosys.v}
tie=""
while [ $# -gt 0 ]; do
  case $1 in
    --tie-reset) tie=$2; shift 2 ;;
    *) netlist=$1; shift ;;
  esac
done
out=${SIM_DIR:-$root/build/sim}/reset_x${tie:+_$tie}
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
  echo "FAIL reset x: $*"
  exit 1
}

for file in "$netlist" "$root/tb/reset_x_tb.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out"
rm -f "$out/tied.v" "$out/reset_x.log"

# cell models
# with zero delays, a flop behind more clock buffers or gates than its neighbour is clocked a few delta cycles
# later and can take the neighbour's new Q, so every flop and latch output is given 0.1 ns; the specify
# blocks are dropped and the inputs replace their timing-check copies
sed -E -e '/^\s*specify/,/^\s*endspecify/d' -e 's/\bdelayed_//g' \
  -e 's/^(\s*ihp_(dff|latch)\w*)\s*\((int_fwire_IQ,)/\1 #0.1 (\3/' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
grep -q '#0.1 (int_fwire_IQ' "$out/sg13g2_stdcell.v" || fail "cell models not patched"

# netlist copy with the reset of the flop that drives NET tied inactive
design=$netlist
if [ -n "$tie" ]; then
  design=$out/tied.v
  python3 - "$netlist" "$tie" "$design" <<'EOF' || fail "reset of $tie not tied"
import re
import sys

source, net, target = sys.argv[1:]
text = open(source).read()
instance = re.compile(r"(sg13g2_dfrbpq_\w+\s+\S+\s*\()(.*?)(\);)", re.S)
found = []


def tie(match):
    pins = match.group(2)
    if re.search(r"\.Q\(\s*%s\s*\)" % re.escape(net), pins):
        found.append(match.group(1).split()[1])
        pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", pins)
    return match.group(1) + pins + match.group(3)


text = instance.sub(tie, text)
if len(found) != 1:
    sys.exit(f"{len(found)} flops drive {net}")
open(target, "w").write(text)
print(f"RESET_B of {found[0]} tied high")
EOF
fi

# compile and run
# the kit's functional SRAM model leaves its contents and its output register unknown until written
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" \
  "$root/tb/reset_x_tb.sv" "$design" "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "compile error"; }

set +e
timeout 900 vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1
code=$?
set -e
cat "$out/reset_x.log"
echo "runtime $(( $(date +%s) - start )) s"
[ $code -eq 0 ] || fail "simulator exit code $code"
grep -q "^PASS reset x" "$out/reset_x.log" || fail "no PASS line"
