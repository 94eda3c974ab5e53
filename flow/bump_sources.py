#!/usr/bin/env python3
"""Prints the supply feed points under the bumps as sign-off [power] sources.

VDD bumps sit on a 50 um grid and VSS bumps on the same grid shifted by
25 um in both directions. Each 16 um bump feeds the M9 straps of its rail
that run under it, at three points along each strap.
"""
import re
import sys

PITCH = 50.0
PAD = 16.0


def straps(def_path):
    found = {"VDD": set(), "VSS": set()}
    span = None
    net = None
    inside = False
    for line in open(def_path):
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        name = re.match(r"\s*-\s+(\S+)", line)
        if name:
            net = name.group(1)
        shape = re.search(r"M9\s+\d+\s+\+\s+SHAPE STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", line)
        if shape and net in found and shape.group(1) == shape.group(3):
            found[net].add(int(shape.group(1)) / 1000.0)
            span = (int(shape.group(2)) / 1000.0, int(shape.group(4)) / 1000.0)
    return found, span


def main():
    found, span = straps(sys.argv[1])
    if not found["VDD"] or not found["VSS"] or span is None:
        sys.exit("no M9 straps of VDD and VSS in " + sys.argv[1])
    low_x = min(min(found["VDD"]), min(found["VSS"]))
    high_x = max(max(found["VDD"]), max(found["VSS"]))
    print("[power]")
    for net, shift in (("VDD", 0.0), ("VSS", PITCH / 2)):
        points = []
        x = low_x + shift
        while x <= high_x:
            y = span[0] + PAD / 2 + shift
            while y <= span[1] - PAD / 2:
                under = [s for s in sorted(found[net]) if abs(s - x) <= PAD / 2]
                if not under:
                    under = [min(found[net], key=lambda s: abs(s - x))]
                for strap in under:
                    for offset in (-PAD / 3, 0.0, PAD / 3):
                        points.append('["M9", %.3f, %.3f]' % (strap, y + offset))
                y += PITCH
            x += PITCH
        print("sources.%s = [%s]" % (net, ", ".join(points)))


if __name__ == "__main__":
    main()
