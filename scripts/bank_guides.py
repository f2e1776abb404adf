#!/usr/bin/env python3
"""Count the nets whose global-route guides cross given areas, and the guide length there by layer.

Usage: bank_guides.py GUIDES NAME=X0,Y0,X1,Y1 ... (microns). A guide counts in an area where its box overlaps it,
by the length of the overlap along the box's longer side.
"""
import collections
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    areas = []
    for text in sys.argv[2:]:
        name, _, box = text.partition("=")
        areas.append((name, *(float(value) * 1000 for value in box.split(","))))
    nets = collections.defaultdict(set)
    length = collections.defaultdict(float)
    guides = 0
    with open(sys.argv[1]) as file:
        net = None
        for line in file:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (float(value) for value in words[:4])
                guides += 1
                for name, ax0, ay0, ax1, ay1 in areas:
                    dx = min(x1, ax1) - max(x0, ax0)
                    dy = min(y1, ay1) - max(y0, ay0)
                    if dx > 0 and dy > 0:
                        nets[name].add(net)
                        length[(name, words[4])] += max(dx, dy) / 1000
            elif words not in (["("], [")"]):
                sys.exit(f"bank_guides: line does not parse: {line.strip()}")
    if guides == 0:
        sys.exit("bank_guides: no guides read")
    layers = sorted({layer for _, layer in length})
    print(f"{'area':10} {'nets':>6} " + " ".join(f"{layer + ' um':>12}" for layer in layers))
    for name, *_ in areas:
        print(f"{name:10} {len(nets[name]):6d} " + " ".join(f"{length[(name, layer)]:12.0f}" for layer in layers))


if __name__ == "__main__":
    main()
