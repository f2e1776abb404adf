"""Cells of each unit in the hierarchical synthesis report (synth_stat.txt), with flops, buffers and ties."""
import re
import sys
from collections import defaultdict

UNITS = (
    ("lanes", ("xs_lane", "xs_clock_gate$xs_coder.g_lane")),
    ("packer", ("xs_packer", "xs_clock_gate$xs_coder.u_packer_gate")),
    ("coefficient store", ("xs_coef_store", "xs_clock_gate$xs_coder.g_coef_hold", "xs_clock_gate$xs_coder.u_coef_read")),
    ("search controller", ("xs_search", "xs_clock_gate$xs_coder.u_search_gate")),
    ("count store", ("xs_count_store", "xs_band_table", "xs_clock_gate$xs_coder.u_count_")),
    ("register file", ("xs_regs",)),
    ("configuration sync", ("xs_config_sync", "xs_clock_gate$xs_coder.u_config_")),
    ("input unit", ("xs_input", "xs_clock_gate$xs_coder.u_input_gate")),
)


def unit_of(module):
    for unit, prefixes in UNITS:
        if module.startswith(prefixes):
            return unit
    return "other"


def main(path):
    totals = defaultdict(lambda: [0, 0, 0, 0])
    text = open(path).read()
    for match in re.finditer(r"=== (\S+) ===\n(.*?)(?====|\Z)", text, re.S):
        body = match.group(2)
        cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, re.M)
        if not cells:
            sys.exit(f"unit_cells: no cell count for {match.group(1)}")
        row = totals[unit_of(match.group(1))]
        row[0] += int(cells.group(1))
        for column, pattern in ((1, r"sg13g2_dfrbpq?_\d+"), (2, r"sg13g2_buf_\d+"), (3, r"sg13g2_tie(?:hi|lo)")):
            row[column] += sum(int(count) for count in re.findall(rf"^\s+(\d+)\s+\S+\s+{pattern}$", body, re.M))
    names = [unit for unit, _ in UNITS] + ["other"]
    for name in names + ["total"]:
        row = totals[name] if name != "total" else [sum(totals[n][i] for n in names) for i in range(4)]
        print(f"{name:<20} {row[0]:>7,} {row[1]:>6,} {row[2]:>6,} {row[3]:>4}")


if __name__ == "__main__":
    main(sys.argv[1])
