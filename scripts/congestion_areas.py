#!/usr/bin/env python3
"""Sum the overflow of a global-route congestion report (global_route -congestion_report_file) by area.

Areas are given as NAME=X0,Y0,X1,Y1 in microns; a violation counts in the first area that holds the centre of
its box, or in 'elsewhere'. For each area the overflow is split by direction and the part where the capacity is
zero is given; --nets N lists the N most frequent net names (indices folded) in each area.
"""
import argparse
import collections
import re
import sys

PATTERN = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*?)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("areas", nargs="*", help="NAME=X0,Y0,X1,Y1")
    parser.add_argument("--nets", type=int, default=0)
    args = parser.parse_args()
    areas = []
    for text in args.areas:
        name, _, box = text.partition("=")
        x0, y0, x1, y1 = (float(v) for v in box.split(","))
        areas.append((name, x0, y0, x1, y1))
    text = open(args.report).read()
    items = PATTERN.findall(text)
    if text.count("violation type:") != len(items):
        sys.exit(f"FAIL congestion areas: {text.count('violation type:')} violations in the report, {len(items)} read")
    total = collections.Counter()
    zero = collections.Counter()
    nets = collections.defaultdict(collections.Counter)
    for direction, sources, capacity, _usage, overflow, x0, y0, x1, y1 in items:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        where = next((a[0] for a in areas if a[1] <= x < a[3] and a[2] <= y < a[4]), "elsewhere")
        total[(where, direction)] += int(overflow)
        if capacity == "0":
            zero[where] += int(overflow)
        for net in sources.split():
            name = re.sub(r"\\?\[\d+\\?\]", "[]", net.removeprefix("net:"))
            nets[where][re.sub(r"(_\d+_|net\d+)$", "N", name)] += 1
    print(f"{len(items)} congested edges, overflow {sum(total.values())}")
    for name in [a[0] for a in areas] + ["elsewhere"]:
        h, v = total[(name, "Horizontal")], total[(name, "Vertical")]
        print(f"{name:16s} horizontal {h:6d} vertical {v:6d} at zero capacity {zero[name]:6d}")
        for net, count in nets[name].most_common(args.nets):
            print(f"    {count:5d} {net}")


if __name__ == "__main__":
    main()
