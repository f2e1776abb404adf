#!/bin/bash
# the bench must fail a run in which a precinct waits for its predecessor while cs_ready is never held low
# beyond the allowance: two dense precincts sent back to back, the second one's last group arriving before
# the first one's last word
set -euo pipefail
cd "$(dirname "$0")/.."
work=${WORK:-build/bench_wait}
rm -rf $work
mkdir -p $work

mkdir -p $work/root/tests/cases
python3 - $work/root/tests/cases/waits.hex <<'PY'
import sys
sys.path.insert(0, "model")
import xs_cases as xc

program = xc.Program("waits", 1313)
scene = xc.Scene(program.random, strength=2.0, noise=400)
program.configure(128, xc.WORKLOAD_GAINS)
program.commit()
program.precinct(scene.groups(), 0, align=xc.FIRST_ALIGN)
program.precinct(scene.groups(), 1, align=None)
program.drain()
program.end()
open(sys.argv[1], "w").write(program.text())
PY

# the bench opens tests/cases/NAME.hex from where it runs
eco/b0_bench.sh rtl tb/xs_coder_tb.sv $work/bench "+test=workload" > $work/build.log 2>&1 \
  || { echo "FAIL bench_wait: the bench does not build or fails its workload run, see $work/build.log"; exit 1; }
log=$work/waits.log
if (cd $work/root && ../bench/obj/bench +verilator+seed+1 +test=waits +period_ns=8.333 > ../waits.log 2>&1) \
   && grep -qx "BENCH PASS" $log; then
  echo "FAIL bench_wait: the bench passed a run whose second precinct waited for the first"
  exit 1
fi
if grep -q "precinct 2 waited for its predecessor" $log && grep -qx "BENCH FAIL" $log; then
  echo "PASS bench_wait: the bench fails the precinct that waited for its predecessor"
else
  echo "FAIL bench_wait: the bench did not fail on the wait, see $log"
  exit 1
fi
