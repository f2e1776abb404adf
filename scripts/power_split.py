#!/usr/bin/env python3
"""Split sign-off's power by instance class, and by unit, for runs side by side.

Reads the per-instance table that `signoff run` writes with its power check
(power/instances.tsv under the run's sign-off folder: instance, cell,
internal_w, switching_w, leakage_w, total_w) and sums total_w by class:
SRAM macros, the clock tree and its gates, flops and latches, spare cells,
the leaf buffers beside far flops, the rest of the logic, and fill and
antenna diode cells.

    python3 scripts/power_split.py R11=path/instances.tsv R15=path/instances.tsv

Given the tree cells of the same database (the TSV that
scripts/clock_branches.tcl writes), a run is also split by unit and class,
each tree cell going to the unit behind the branch it drives, and the free
trees are split by the unit of the sinks below each cell:

    python3 scripts/power_split.py A0=path/instances.tsv,path/clock_branches.tsv

A row that cannot be read stops the script.
"""
import collections
import csv
import json
import math
import pathlib
import re
import sys

CLASSES = ["SRAM macros", "clock tree and gates", "leaf buffers beside far flops", "flops and latches",
           "spare cells", "other logic", "fill and diodes"]
UNITS = ["u_input", "u_coef_store"] + [f"g_lane[{lane}].u_lane" for lane in range(7)] + [
    "u_search", "u_count_store", "u_packer", "u_config_sync", "u_regs", "reset synchronizers", "spare clusters",
    "clk free tree", "pclk tree", "top-level glue"]
SHORT = {"SRAM macros": "sram", "clock tree and gates": "tree", "leaf buffers beside far flops": "leaf",
         "flops and latches": "flops", "spare cells": "spare", "other logic": "logic", "fill and diodes": "fill"}


def classify(name, cell):
    leaf = name.rsplit("/", 1)[-1]
    if leaf.startswith("clkleaf_"):
        return "leaf buffers beside far flops"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if re.search(r"clkbuf|clkload|delaybuf|sram_clock", leaf) or "lgcp" in cell:
        return "clock tree and gates"
    if re.match(r"sg13g2_(s?dfr|dll)", cell):
        return "flops and latches"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill and diodes"
    return "other logic"


def unit_of(name):
    if re.match(r"spare_(clk|pclk)_\d+_", name):
        return "spare clusters"
    if re.match(r"(u_core_reset|u_apb_reset)/", name):
        return "reset synchronizers"
    if "/" in name:
        return name.split("/", 1)[0]
    return "top-level glue"


def read_rows(path):
    try:
        with open(path) as table:
            text = table.read()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    if not text.endswith("\n"):
        sys.exit(f"{path}: last line is not complete")
    return csv.DictReader(text.splitlines(), delimiter="\t")


def load_branches(path):
    branches = {}
    for line, row in enumerate(read_rows(path), start=2):
        if None in row.values() or not all(row.get(key) for key in ("instance", "branch", "unit", "sinks")):
            sys.exit(f"{path}:{line}: unreadable row")
        branches[row["instance"]] = row
    if not branches:
        sys.exit(f"{path}: no rows")
    return branches


def load(path, branches):
    power = collections.defaultdict(float)
    count = collections.Counter()
    free = collections.defaultdict(float)
    free_count = collections.Counter()
    values = []
    seen = set()
    for line, row in enumerate(read_rows(path), start=2):
        try:
            name, cell = row["instance"], row["cell"]
            parts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            total = float(row["total_w"])
        except (KeyError, TypeError, ValueError) as error:
            sys.exit(f"{path}:{line}: unreadable row ({error})")
        if not math.isclose(total, sum(parts), rel_tol=1e-5, abs_tol=1e-15):
            sys.exit(f"{path}:{line}: total_w {total} is not the sum of its parts {sum(parts)}")
        # given a branch map, tree cells are classed from it, since the tree also holds buffers named wireN
        kind = classify(name, cell)
        unit = unit_of(name)
        if branches is not None and name in branches:
            seen.add(name)
            unit = branches[name]["unit"]
            if branches[name]["branch"] in ("clk", "pclk"):
                key = branches[name]["branch"], branches[name]["sinks"]
                free[key] += total
                free_count[key] += 1
            if kind != "leaf buffers beside far flops":
                kind = "clock tree and gates"
        power[kind, unit] += total
        count[kind, unit] += 1
        values.append(total)
    if not values:
        sys.exit(f"{path}: no rows")
    if branches is not None and len(seen) != len(branches):
        missing = sorted(set(branches) - seen)
        sys.exit(f"{path}: {len(missing)} tree cells of the branch map are not in the table, first {missing[0]}")
    expected = math.fsum(values)
    if not math.isclose(math.fsum(power.values()), expected, rel_tol=1e-9):
        sys.exit(f"{path}: split total {math.fsum(power.values())} differs from the table's sum {expected}")

    # a table cut at a line end still reads, so the sum is held against the run's report where there is one
    report = pathlib.Path(path).parent.parent / "report.json"
    if report.exists():
        reported = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if reported is None:
            sys.exit(f"{report}: no power_mw figure")
        if not math.isclose(expected * 1e3, reported, rel_tol=1e-6):
            sys.exit(f"{path}: sum {expected * 1e3:.6f} mW differs from power_mw {reported:.6f} in {report}")
        print(f"{path}: sum {expected * 1e3:.3f} mW, {report} power_mw {reported:.3f}")
    else:
        print(f"{path}: sum {expected * 1e3:.3f} mW, no report.json beside it to compare")
    return power, count, expected, (free, free_count)


def by(table, index, key):
    return sum(value for pair, value in table.items() if pair[index] == key)


def class_table(runs):
    print(f"{'class':30s}" + "".join(f" {label + ' mW':>10s} {'cells':>7s}" for label, *_ in runs))
    for kind in CLASSES:
        print(f"{kind:30s}" + "".join(f" {by(power, 0, kind) * 1e3:10.3f} {by(count, 0, kind):7d}"
                                     for _, power, count, *_ in runs))
    print(f"{'total':30s}" + "".join(f" {total * 1e3:10.3f} {sum(count.values()):7d}"
                                     for _, _, count, total, _ in runs))


def unit_table(label, power, count, total, trees):
    units = UNITS + sorted({unit for _, unit in power} - set(UNITS))
    print(f"{label}: mW by unit and class (cells in parentheses)")
    print(f"{'unit':20s}" + "".join(f" {SHORT[kind]:>15s}" for kind in CLASSES) + f" {'total':>16s}")
    for unit in units:
        cells = [f"{power[kind, unit] * 1e3:7.3f} ({count[kind, unit]:5d})" for kind in CLASSES]
        print(f"{unit:20s} " + " ".join(cells) + f" {by(power, 1, unit) * 1e3:7.3f} ({by(count, 1, unit):6d})")
    print(f"{'total':20s} " + " ".join(f"{by(power, 0, kind) * 1e3:7.3f} ({by(count, 0, kind):5d})" for kind in CLASSES)
          + f" {total * 1e3:7.3f} ({sum(count.values()):6d})")
    free, free_count = trees
    print()
    print(f"{label}: free tree cells by the unit of every sink below them")
    print(f"{'tree':5s} {'sinks in':20s} {'mW':>7s} {'cells':>6s}")
    for key in sorted(free):
        print(f"{key[0]:5s} {key[1]:20s} {free[key] * 1e3:7.3f} {free_count[key]:6d}")


def main(args):
    if not args or any("=" not in arg for arg in args):
        sys.exit(__doc__)
    runs = []
    for label, paths in (arg.split("=", 1) for arg in args):
        power_path, _, branch_path = paths.partition(",")
        branches = load_branches(branch_path) if branch_path else None
        runs.append((label, *load(power_path, branches)))
        if branches is not None:
            unit_table(*runs[-1])
            print()
    class_table(runs)


if __name__ == "__main__":
    main(sys.argv[1:])
