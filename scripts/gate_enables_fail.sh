#!/bin/bash
# the bench's clock-gate assertions must fail on a copy of the RTL whose gate enable stays high while its unit or
# register group is idle, each on the assertion of that gate
set -euo pipefail
cd "$(dirname "$0")/.."
work=${WORK:-build/broken_gates}
status=0

# name, file, assertion label, text and its broken form, apart by #
faults=(
  "input#xs_input.sv#input_idle#  assign busy = !coef_ready | transfer_valid#  assign busy = 1'b1 | !coef_ready | transfer_valid"
  "packer#xs_packer.sv#packer_idle_done#          phase <= IDLE;
          busy <= 1'b0;#          phase <= IDLE;
          busy <= 1'b1;"
  "search#xs_search.sv#search_idle#  assign active = search_begin || state != IDLE || pk_start;#  assign active = search_begin || state != IDLE || pk_start || packer_busy;"
  "count_hold#xs_count_store.sv#count_hold_idle#  assign hold_load = wr_valid && read_issue;#  assign hold_load = read_issue;"
  "count_fan#xs_count_store.sv#count_fan_idle#  assign fan_load = emit && stream_lanes;#  assign fan_load = emit;"
  "count_skid#xs_count_store.sv#count_skid_idle#  assign skid_load = push;#  assign skid_load = emit;"
  "config_pending#xs_config_sync.sv#config_pend_idle#  assign pend_load = capture;#  assign pend_load = request_sync;"
  "config_status#xs_config_sync.sv#config_status_idle#  assign status_load = snapshot;#  assign status_load = !sts_req;"
)

for entry in "${faults[@]}"; do
  IFS='#' read -r fault file label old new <<< "$(printf '%s' "$entry" | tr '\n' '\r')"
  old=${old//$'\r'/$'\n'}
  new=${new//$'\r'/$'\n'}
  rm -rf $work/$fault
  mkdir -p $work/$fault
  cp -r rtl $work/$fault/rtl
  if ! python3 - $work/$fault/rtl/$file "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the enable to break was found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "FAIL $fault: the fault was not written into $file"
    status=1
    continue
  fi
  line=$(grep -n "^ *$label: assert property" $work/$fault/rtl/xs_coder.sv | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "FAIL $fault: xs_coder.sv has no assertion $label"
    status=1
    continue
  fi
  sed "s|\"rtl/|\"$work/$fault/rtl/|" design.json > $work/$fault/design.json
  sed -e "s|^design = .*|design = \"$work/$fault/design.json\"|" signoff/xs_coder.toml > $work/$fault/xs_coder.toml
  log=$work/$fault/bench.log
  if signoff run $work/$fault/xs_coder.toml --only bench -j ${THREADS:-4} --out $work/$fault/signoff > $log 2>&1; then
    echo "FAIL $fault: the bench passed with the enable held high"
    status=1
  elif grep -rqE "xs_coder.sv:$line:[0-9:]* *Assertion failed" $work/$fault/signoff/bench; then
    echo "PASS $fault: the bench fails on $label"
  else
    echo "FAIL $fault: the bench failed without $label (xs_coder.sv:$line), see $log"
    status=1
  fi
done
exit $status
