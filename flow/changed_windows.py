#!/usr/bin/env python3
"""DRC windows that a change of cell masters between two DEFs can touch.

The Vt recovery swaps masters within one footprint and moves nothing, so the
GDS of the recovered layout differs from the closed one only inside the
swapped instances. It fails unless the two DEFs are the same text outside
the masters of their components (the same die, rows, instances, places,
pins, wires and vias). It then prints every window of the drc check's grid (the one
of flow/drc_windows.py) that lies within HALO_UM of a swapped instance, taking
each instance as WIDTH_UM x ROW_UM from its placed origin, wider than any
cell.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0
HALO_UM = 1.0
WIDTH_UM = 6.0     # wider than any standard cell that the recovery swaps
ROW_UM = 0.27


def read(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"{path}: no units, die area or components")
    units = float(units.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)\s+(.*)", statement, re.S)
        place = match and re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                    match.group(3))
        if not place:
            sys.exit(f"{path}: unparsed component: {statement.strip()[:120]}")
        components[match.group(1)] = (match.group(2), int(place.group(1)) / units,
                                      int(place.group(2)) / units, place.group(3))
    if len(components) != int(section.group(1)):
        sys.exit(f"{path}: {len(components)} components read, {section.group(1)} stated")
    width = int(die.group(3)) / units
    height = int(die.group(4)) / units
    return components, width, height


def without_masters(path):
    with open(path) as handle:
        text = handle.read()
    return re.sub(r"^(\s*-\s+\S+\s+)\S+", r"\1*", text[text.index("\nCOMPONENTS "):
                  text.index("END COMPONENTS")], flags=re.M), \
        text[:text.index("\nCOMPONENTS ")], text[text.index("END COMPONENTS"):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the swap")
    parser.add_argument("after", help="DEF after the swap")
    arguments = parser.parse_args()

    for part, (one, other) in zip(("components", "header", "pins, nets and the rest"),
                                  zip(without_masters(arguments.before),
                                      without_masters(arguments.after))):
        if one != other:
            sys.exit(f"the DEFs differ outside the masters: {part}")
    before, width, height = read(arguments.before)
    after, width_after, height_after = read(arguments.after)
    if (width, height) != (width_after, height_after):
        sys.exit("the die differs")
    if set(before) != set(after):
        sys.exit(f"the instances differ: {len(set(before) ^ set(after))} names in one DEF only")
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    column_um = width / columns
    row_um = height / rows

    windows = set()
    swapped = 0
    for name, (master, x, y, orient) in before.items():
        master_after, x_after, y_after, orient_after = after[name]
        if (x, y, orient) != (x_after, y_after, orient_after):
            sys.exit(f"{name} moved or turned")
        if master == master_after:
            continue
        swapped += 1
        for column in range(int((x - HALO_UM) // column_um), int((x + WIDTH_UM + HALO_UM) // column_um) + 1):
            for row in range(int((y - HALO_UM) // row_um), int((y + ROW_UM + HALO_UM) // row_um) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    windows.add((column, row))
    print(f"changed: {swapped} instances swapped, {len(windows)} windows of {columns * rows}")
    print("  " + " ".join(f"{c},{r}" for c, r in sorted(windows)))


if __name__ == "__main__":
    main()
