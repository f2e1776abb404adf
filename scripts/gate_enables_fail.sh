#!/bin/bash
# the bench's clock-gate assertions must fail on a copy of the RTL whose unit keeps its enable high while idle:
# the input unit's busy stuck high, then the packer's busy held after its last word
set -euo pipefail
cd "$(dirname "$0")/.."
work=${WORK:-build/broken_gates}
status=0

for fault in input packer; do
  rm -rf $work/$fault
  mkdir -p $work/$fault
  cp -r rtl $work/$fault/rtl
  case $fault in
    input)
      sed -i 's/^  assign busy = !coef_ready | transfer_valid/  assign busy = 1'"'"'b1 | !coef_ready | transfer_valid/' $work/$fault/rtl/xs_input.sv
      file=$work/$fault/rtl/xs_input.sv ;;
    packer)
      python3 - $work/$fault/rtl/xs_packer.sv <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "        if (pk_done) begin\n          phase <= IDLE;\n          busy <= 1'b0;"
if old not in text:
    sys.exit("packer: the busy release was not found")
open(path, "w").write(text.replace(old, old.replace("busy <= 1'b0;", "busy <= 1'b1;")))
PY
      file=$work/$fault/rtl/xs_packer.sv ;;
  esac
  if cmp -s $file rtl/$(basename $file); then
    echo "FAIL $fault: the fault was not written into $file"
    status=1
    continue
  fi
  sed "s|\"rtl/|\"$work/$fault/rtl/|" design.json > $work/$fault/design.json
  sed -e "s|^design = .*|design = \"$work/$fault/design.json\"|" signoff/xs_coder.toml > $work/$fault/xs_coder.toml
  log=$work/$fault/bench.log
  if signoff run $work/$fault/xs_coder.toml --only bench -j ${THREADS:-4} --out $work/$fault/signoff > $log 2>&1; then
    echo "FAIL $fault: the bench passed with the enable held high"
    status=1
  elif grep -rqE "xs_coder.sv:[0-9]+: Assertion failed" $work/$fault/signoff/bench; then
    echo "PASS $fault: the bench fails on a clock-gate assertion"
  else
    echo "FAIL $fault: the bench failed without a clock-gate assertion, see $log"
    status=1
  fi
done
exit $status
