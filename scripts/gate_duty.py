#!/usr/bin/env python3
"""Clock gate duty on the workload, from sign-off's activity file.

    python3 scripts/gate_duty.py path/activity/activity.tcl

For every clock gate cell (a pin set CLK, GATE, GCLK and SCE) prints the
enable's duty and toggle rate, the gated clock's toggle rate over that of
the clk port, and the scan enable's duty, which must be 0 on the workload.
"""
import collections
import re
import sys

ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PINS = ("CLK", "GATE", "GCLK", "SCE")


def load(path):
    activity = {}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        # the file ends with the loop that applies the table
        if line.startswith("foreach "):
            return activity
        match = ENTRY.match(line)
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError) as error:
            sys.exit(f"{path}:{number}: unreadable row ({error})")
    sys.exit(f"{path}: ends before the loop that applies it")


def main(args):
    if len(args) != 1:
        sys.exit(__doc__)
    activity = load(args[0])
    if "clk" not in activity or activity["clk"][0] <= 0:
        sys.exit(f"{args[0]}: no toggle rate on the clk port")
    clock_rate = activity["clk"][0]

    gates = collections.defaultdict(dict)
    for name, value in activity.items():
        instance, _, pin = name.rpartition(".")
        if pin in PINS:
            gates[instance][pin] = value
    gates = {instance: pins for instance, pins in gates.items() if "GCLK" in pins}
    if not gates:
        sys.exit(f"{args[0]}: no clock gate has a GCLK entry")

    print(f"clk {clock_rate:.6g} toggles/s")
    print(f"{'gate':26s} {'enable duty':>11s} {'enable toggles/s':>16s} {'gclk/clk':>8s} {'gclk duty':>9s} "
          f"{'clk/clk':>7s} {'sce duty':>8s}")
    for instance in sorted(gates):
        pins = gates[instance]
        missing = [pin for pin in PINS if pin not in pins]
        if missing:
            sys.exit(f"{args[0]}: gate {instance} has no entry for {' '.join(missing)}")
        print(f"{instance:26s} {pins['GATE'][1]:11.4f} {pins['GATE'][0]:16.6g} {pins['GCLK'][0] / clock_rate:8.4f} "
              f"{pins['GCLK'][1]:9.4f} {pins['CLK'][0] / clock_rate:7.4f} {pins['SCE'][1]:8.4f}")
    active = [instance for instance, pins in gates.items() if pins["SCE"] != (0.0, 0.0)]
    if active:
        sys.exit(f"scan enable toggles or is high on {' '.join(sorted(active))}")


if __name__ == "__main__":
    main(sys.argv[1:])
