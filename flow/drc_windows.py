#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off runs' drc folders cover."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
VIAS = [21, 25, 35, 45, 55, 65, 75, 85]


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                return numbers[2] / units, numbers[3] / units
    sys.exit(f"{def_path}: no DIEAREA")


# The deck runs on clips of the GDS around each window, so the vias of a
# clip, which are small and cut at its edge, mark the window it was made for.
def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.layer in VIAS and info.datatype == 0:
            box += top.dbbox_per_layer(index)
    if box.empty():
        sys.exit(f"{path}: no vias to place the window by")
    column = int(box.center().x / (width / columns))
    row = int(box.center().y / (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        sys.exit(f"{path}: centre {box.center()} lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the layout's DEF, for the die size")
    parser.add_argument("drc_dirs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--require-all", action="store_true",
                        help="fail unless every window is covered")
    parser.add_argument("--list", action="store_true",
                        help="print each folder's windows as column,row")
    arguments = parser.parse_args()

    width, height = die_size(arguments.def_file)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    covered = {}
    for folder in arguments.drc_dirs:
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            sys.exit(f"{folder}: no window clips")
        windows = {window_of(path, width, height, columns, rows) for path in paths}
        if len(windows) != len(paths):
            sys.exit(f"{folder}: {len(paths)} clips map to {len(windows)} windows")
        new = windows - set().union(*covered.values()) if covered else windows
        covered[folder] = windows
        print(f"{folder}: {len(windows)} windows, {len(new)} not drawn before")
        if arguments.list:
            print("  " + " ".join(f"{c},{r}" for c, r in sorted(windows)))

    total = columns * rows
    union = set().union(*covered.values())
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    print(f"covered {len(union)} of {total} windows ({columns} x {rows} of "
          f"{width / columns:.3f} x {height / rows:.3f} um)")
    if missing:
        print("missing: " + " ".join(f"{c},{r}" for c, r in missing))
    if arguments.require_all and missing:
        sys.exit(f"{len(missing)} windows never drawn")


if __name__ == "__main__":
    main()
