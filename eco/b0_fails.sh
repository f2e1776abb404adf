#!/usr/bin/env bash
# usage: eco/b0_fails.sh B0_BUILD
# each B0 check must fail on a copy with one fault: the bench on A0's RTL and on broken B0 copies, the
# register bench on a copy where a clear wins over a set
set -euo pipefail
cd "$(dirname "$0")/.."

build=$1
work=$build/fails
bench=$build/tb/xs_coder_tb.sv
[ -f "$bench" ] && [ -d "$build/rtl" ] || { echo "FAIL fails: $build has no B0 copy, run make b0-rtl"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
status=0

# copy of the B0 RTL with one text replaced
broken() {
  local name=$1 file=$2 old=$3 new=$4
  cp -r "$build/rtl" "$work/$name"
  python3 - "$work/$name/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the text to break was found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY
}

# the named run must fail, with the given text in its verdict
expect_failure() {
  local name=$1 rtl=$2 run=$3 pattern=$4 log=$work/$1.log
  if eco/b0_bench.sh "$rtl" "$bench" "$work/sim_$name" "$run" > "$log" 2>&1; then
    echo "FAIL $name: the bench passed"
    status=1
  elif grep -qE "^FAIL .*$pattern" "$log"; then
    echo "PASS $name: $(grep '^FAIL' "$log" | cut -c1-160)"
  else
    echo "FAIL $name: the bench failed otherwise, see $log"
    status=1
  fi
}

expect_failure a0_no_fit rtl "+test=no_fit" "cs word|READ 004"

broken unread_bit xs_regs.sv "          read_value[10] = no_fit;
" ""
expect_failure unread_bit "$work/unread_bit" "+test=no_fit" "READ 004"
expect_failure a0_reserve rtl "+test=reserve" "cs word"

broken no_reserve xs_search.sv " - 13'(RESERVE);" ";"
expect_failure no_reserve "$work/no_reserve" "+test=reserve" "cs word"

broken level_without_reserve xs_search.sv \
  "level <= (budget >= pk_lprc) ? 13'(budget - pk_lprc) : 13'd0;" \
  "level <= (budget + 16'(RESERVE) >= pk_lprc) ? 13'(budget + 16'(RESERVE) - pk_lprc) : 13'd0;"
expect_failure level_without_reserve "$work/level_without_reserve" "+test=reserve" "cs word"

broken both_edges xs_regs.sv "if (all_fit_seen && !all_fit_sync) begin" "if (all_fit_seen != all_fit_sync) begin"
expect_failure both_edges "$work/both_edges" "+test=no_fit" "READ 004"

# a clear that wins over a set in the same cycle
broken clear_wins xs_regs.sv "      if (all_fit_seen && !all_fit_sync) begin
        no_fit <= 1'b1;
      end else if (no_fit_clear) begin
        no_fit <= 1'b0;
      end" "      if (no_fit_clear) begin
        no_fit <= 1'b0;
      end else if (all_fit_seen && !all_fit_sync) begin
        no_fit <= 1'b1;
      end"
log=$work/clear_wins.log
if eco/b0_regs.sh "$work/clear_wins" "$work/regs_clear_wins" > "$log" 2>&1; then
  echo "FAIL clear_wins: the register bench passed"
  status=1
elif grep -q "^FAIL clear in the cycle of the set" "$log"; then
  echo "PASS clear_wins: $(grep '^FAIL' "$log" | head -1)"
else
  echo "FAIL clear_wins: the register bench failed otherwise, see $log"
  status=1
fi
exit $status
