#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${SCAN_DB:-$root/build/xs_coder/place.odb}
cut=""
while [ $# -gt 0 ]; do
  case $1 in
    --cut-chain) cut=$2; shift 2 ;;
    *) database=$1; shift ;;
  esac
done
out=${SIM_DIR:-$root/build/sim}/scan_shift${cut:+_cut$cut}
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

for file in "$database" "$root/tb/scan_shift_tb.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/cut.v" "$out/chains.args" "$out/scan_shift.log"

# netlist of the database, without physical-only cells
cat > "$out/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_DB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_(fill|decap|tap)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF
SCAN_DB=$database SCAN_NETLIST=$out/netlist.v openroad -no_init -exit -threads 2 "$out/write_netlist.tcl" \
  > "$out/write_netlist.log" 2>&1 || { tail -20 "$out/write_netlist.log"; fail "netlist not written"; }
[ -s "$out/netlist.v" ] || fail "netlist not written"

# chains traced from scan_in through buffers and inverters to SCD pins and on to scan_out
trace() {
  python3 - "$@" <<'EOF'
import re
import sys

CHAINS = 8
CLOCKS = ["clk"] * 7 + ["pclk"]
netlist, chains_file, cut, cut_file = sys.argv[1:]
text = open(netlist).read()

cells = {}
loads = {}
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
    cells[name] = (master, pins, match.span(3))
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))
aliases = {}
for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    aliases.setdefault(source, []).append(target)


def scan_flop(master):
    return master.startswith("sg13g2_sdf")


# clock port behind a net, back through buffers, inverters and clock gates
through = {}
for name, (master, pins, _) in cells.items():
    for pattern, source, target in ((r"sg13g2_(buf|dlygate)", "A", "X"), (r"sg13g2_inv", "A", "Y"),
                                    (r"sg13g2_s?lgcp", "CLK", "GCLK")):
        if re.match(pattern, master) and source in pins and target in pins:
            through[pins[target]] = pins[source]


def clock_root(net):
    for _ in range(100):
        if net not in through:
            break
        net = through[net]
    return net


# ends reached from a net: SCD pins and scan_out ports, each with its inversion
def ends(net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, invert = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, invert))
        for alias in aliases.get(net, []):
            stack.append((alias, invert))
        for name, pin in loads.get(net, []):
            master, pins, _ = cells[name]
            if scan_flop(master) and pin == "SCD":
                found.append((name, invert))
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and "X" in pins:
                stack.append((pins["X"], invert))
            elif pin == "A" and master.startswith("sg13g2_inv") and "Y" in pins:
                stack.append((pins["Y"], invert ^ 1))
    return found


chained = {}
chains = []
problems = 0
for chain in range(CHAINS):
    flops = []
    invert = 0
    net = f"scan_in[{chain}]"
    problem = ""
    while not problem:
        found = ends(net)
        where = flops[-1] if flops else net
        if len(found) != 1:
            problem = f"{len(found)} scan loads after {where}"
            break
        end, flip = found[0]
        invert ^= flip
        if end.startswith("scan_out["):
            if end != f"scan_out[{chain}]":
                problem = f"reaches {end}"
            break
        if end in chained:
            problem = f"{end} already in chain {chained[end]}"
            break
        chained[end] = chain
        flops.append(end)
        net = cells[end][1].get("Q", "")
        if not net:
            problem = f"{end} has no Q net"
    if problem:
        problems += 1
        print(f"FAIL chain {chain}: {problem}")
        chains.append((chain, 0, 0, []))
        continue
    clocks = sorted({clock_root(cells[name][1].get("CLK", "")) for name in flops})
    print(f"chain {chain} traced: length {len(flops)}, clock {', '.join(clocks)}, first {flops[0]}, last {flops[-1]}"
          + (", inverted" if invert else ""))
    if clocks != [CLOCKS[chain]]:
        problems += 1
        print(f"FAIL chain {chain}: clocked by {', '.join(clocks)}, not by {CLOCKS[chain]} alone")
    chains.append((chain, len(flops), invert, flops))

flops = [name for name, (master, _, _) in cells.items() if scan_flop(master)]
spares = [name for name in flops if name.startswith("spare_")]
outside = [name for name in flops if name not in chained and not name.startswith("spare_")]
print(f"scan flops {len(flops)}: {len(chained)} chained, {len(spares)} spares, {len(outside)} outside every chain")
if outside:
    problems += 1
    print(f"FAIL coverage: {len(outside)} flops outside every chain, first {outside[0]}")

with open(chains_file, "w") as file:
    for chain, length, invert, _ in chains:
        file.write(f"+length{chain}={length} +invert{chain}={invert}\n")

# copy with the middle flop of one chain taken out of shift, its SCE tied low
if cut != "-":
    members = chains[int(cut)][3]
    if not members:
        sys.exit(f"chain {cut} not traced, so it cannot be cut")
    victim = members[len(members) // 2]
    start, end = cells[victim][2]
    body = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", text[start:end])
    open(cut_file, "w").write(text[:start] + body + text[end:])
    print(f"chain {cut} cut: SCE of {victim} (position {len(members) // 2 + 1} of {len(members)}) tied low")

sys.exit(1 if problems else 0)
EOF
}

set +e
trace "$out/netlist.v" "$out/chains.args" "${cut:--}" "$out/cut.v" | tee "$out/trace.log"
traced=${PIPESTATUS[0]}
set -e
design=$out/netlist.v
if [ -n "$cut" ]; then
  [ -f "$out/cut.v" ] || fail "chain $cut not cut"
  design=$out/cut.v
fi

# chain report of the stitch, compared when present
report=${SCAN_REPORT:-$(dirname "$database")/reports/scan_chains.txt}
if [ -f "$report" ]; then
  reported=0
  while read -r chain length; do
    reported=$((reported + 1))
    traced_length=$(grep -oP "(?<=\+length$chain=)\d+" "$out/chains.args" || true)
    if [ "$traced_length" != "$length" ]; then
      echo "FAIL chain $chain: report gives length $length, trace $traced_length"
      traced=1
    fi
  done < <(awk '$1 == "chain" {print $2, $6}' "$report")
  if [ $reported -ne 8 ]; then
    echo "FAIL chain report: $reported chains in $report"
    traced=1
  fi
  echo "chain report $report compared"
else
  echo "chain report $report not found, lengths not compared with it"
fi

# cell models
# with zero delays, a flop behind more clock buffers or gates than its neighbour is clocked a few delta cycles
# later and can take the neighbour's new Q, so every flop and latch output is given 0.1 ns; the specify
# blocks are dropped and the inputs replace their timing-check copies
sed -E -e '/^\s*specify/,/^\s*endspecify/d' -e 's/\bdelayed_//g' \
  -e 's/^(\s*ihp_(dff|latch)\w*)\s*\((int_fwire_IQ,)/\1 #0.1 (\3/' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
grep -q '#0.1 (int_fwire_IQ' "$out/sg13g2_stdcell.v" || fail "cell models not patched"

# compile and run
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$root/tb/scan_shift_tb.sv" "$design" "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "compile error"; }

set +e
timeout 1200 vvp -n "$out/scan_shift.vvp" $(cat "$out/chains.args") > "$out/scan_shift.log" 2>&1
code=$?
set -e
cat "$out/scan_shift.log"
echo "runtime $(( $(date +%s) - start )) s"
[ $code -eq 0 ] || fail "simulator exit code $code"
[ "$traced" -eq 0 ] || fail "trace or chain report"
passed=$(grep -c "^PASS chain" "$out/scan_shift.log" || true)
[ "$passed" -eq 8 ] || fail "$passed of 8 chains pass"
echo "PASS scan shift: 8 chains"
