#!/usr/bin/env bash
# usage: eco/b0_gates.sh A0_RTL_DIR B0_RTL_DIR OUT_DIR
# generic gate counts of the two changed modules at A0 and B0, and of B0's search controller without the
# no-fit level, so that each change gets its own difference. With ABC the whole module is restructured and
# the difference moves by tens of cells either way, so the limit is judged on the counts without ABC, and for
# the reserve, whose subtraction techmap builds over all 13 bits, on the subtraction alone with ABC.
set -euo pipefail
cd "$(dirname "$0")/.."

a0=$1
b0=$2
out=$3
mkdir -p "$out"
command -v yosys > /dev/null || { echo "FAIL gates: yosys not found"; exit 1; }

# B0's search controller with the reserve alone
mkdir -p "$out/reserve"
cp "$b0"/xs_pkg.sv "$out/reserve/"
python3 - "$b0/xs_search.sv" "$out/reserve/xs_search.sv" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
block = re.search(r"\n  // no-fit level for the register file\n.*?\n  end\n", text, re.S)
port = ",\n  output logic                all_fit\n"
if not block or port not in text:
    sys.exit("gates: the no-fit level was not found in the search controller")
open(sys.argv[2], "w").write(text.replace(block[0], "\n").replace(port, "\n"))
PY

count() {
  local name=$1 top=$2
  shift 2
  yosys -q -l "$out/$name.log" -p "read_slang $*; synth -flatten $options -top $top; tee -o $out/$name.stat stat" > /dev/null \
    || { echo "FAIL gates: synthesis of $name, see $out/$name.log"; exit 1; }
  awk '/^ +[0-9]+ +[0-9.]* *cells$/ {print $1; found=1} /Number of cells:/ {print $NF; found=1} END {if (!found) exit 1}' \
    "$out/$name.stat" | tail -1
}

# the reserve's subtraction alone, at the width of the credit register
cat > "$out/reserve/subtraction.sv" <<'SV'
module reserve_subtraction (input logic [12:0] product, output logic [12:0] credit);
  assign credit = product - 13'd16;
SV
echo "endmodule" >> "$out/reserve/subtraction.sv"

declare -A cells
for options in "" "-noabc"; do
  mode=${options:-abc}
  mode=${mode#-}
  cells[search_a0_$mode]=$(count search_a0_$mode xs_search "$a0/xs_pkg.sv" "$a0/xs_search.sv")
  cells[search_reserve_$mode]=$(count search_reserve_$mode xs_search "$out/reserve/xs_pkg.sv" "$out/reserve/xs_search.sv")
  cells[search_b0_$mode]=$(count search_b0_$mode xs_search "$b0/xs_pkg.sv" "$b0/xs_search.sv")
  cells[regs_a0_$mode]=$(count regs_a0_$mode xs_regs "$a0/xs_pkg.sv" "$a0/xs_sync.sv" "$a0/xs_regs.sv")
  cells[regs_b0_$mode]=$(count regs_b0_$mode xs_regs "$b0/xs_pkg.sv" "$b0/xs_sync.sv" "$b0/xs_regs.sv")
done
options=""
subtraction=$(count subtraction reserve_subtraction "$out/reserve/subtraction.sv")

printf "%-22s %8s %8s %6s %8s %8s %6s\n" "" "A0" "B0" "added" "A0" "B0" "added"
printf "%-22s %24s %24s\n" "" "with ABC" "without ABC"
for module in search regs; do
  printf "%-22s" "$module"
  for mode in abc noabc; do
    a=${cells[${module}_a0_$mode]}
    b=${cells[${module}_b0_$mode]}
    printf " %8d %8d %6d" "$a" "$b" $((b - a))
  done
  echo
done
for mode in abc noabc; do
  reserve_whole=$((cells[search_reserve_$mode] - cells[search_a0_$mode]))
  no_fit_whole=$((cells[search_b0_$mode] - cells[search_reserve_$mode] + cells[regs_b0_$mode] - cells[regs_a0_$mode]))
  echo "per change, $mode: reserve $reserve_whole, no-fit bit $no_fit_whole"
done
no_fit=$((cells[search_b0_noabc] - cells[search_reserve_noabc] + cells[regs_b0_noabc] - cells[regs_a0_noabc]))
echo "judged: reserve subtraction alone $subtraction, no-fit bit without ABC $no_fit"

status=0
for change in subtraction no_fit; do
  if [ "${!change}" -gt 30 ]; then
    echo "FAIL gates: $change adds ${!change} cells, more than 30"
    status=1
  fi
done
[ $status = 1 ] || echo "PASS gates: each change within 30 cells"
exit $status
