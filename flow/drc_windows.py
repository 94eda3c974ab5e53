#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off runs' drc folders cover.

Each argument is either a run's drc folder, whose window clips are read, or
a list that --list wrote for one folder earlier (a file ending in .txt), so
that the clips, 1.4 GB a run, need not be kept.
"""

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


# A saved list: the first two lines that --list prints for one folder, and
# optionally the summary lines after them. Any other line is an error.
def read_list(path, columns, rows):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2:
        sys.exit(f"{path}: not a saved window list")
    head = re.fullmatch(r"(\S+): (\d+) windows, \d+ not drawn before", lines[0])
    if not head:
        sys.exit(f"{path}: unparsed line: {lines[0]}")
    windows = set()
    for token in lines[1].split():
        match = re.fullmatch(r"(\d+),(\d+)", token)
        if not match:
            sys.exit(f"{path}: unparsed window {token!r}")
        column, row = int(match.group(1)), int(match.group(2))
        if not (column < columns and row < rows):
            sys.exit(f"{path}: window {token} lies outside the die")
        windows.add((column, row))
    if len(windows) != int(head.group(2)):
        sys.exit(f"{path}: {len(windows)} windows listed, {head.group(2)} stated")
    for line in lines[2:]:
        if not re.match(r"(covered \d+ of \d+ windows|missing: )", line):
            sys.exit(f"{path}: unparsed line: {line}")
    return windows


# The windows that flow/changed_windows.py printed: a summary line and a line
# of windows. Any other line is an error.
def read_required(path, columns, rows):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) != 2:
        sys.exit(f"{path}: {len(lines)} lines, not the two of a window list")
    head = re.fullmatch(r"changed: [^:]*, (\d+) windows of (\d+)", lines[0])
    if not head:
        sys.exit(f"{path}: unparsed line: {lines[0]}")
    if int(head.group(2)) != columns * rows:
        sys.exit(f"{path}: a grid of {head.group(2)} windows, not {columns * rows}")
    windows = set()
    for token in lines[1].split():
        match = re.fullmatch(r"(\d+),(\d+)", token)
        if not match or not (int(match.group(1)) < columns and int(match.group(2)) < rows):
            sys.exit(f"{path}: unparsed or outside window {token!r}")
        windows.add((int(match.group(1)), int(match.group(2))))
    if len(windows) != int(head.group(1)):
        sys.exit(f"{path}: {len(windows)} windows listed, {head.group(1)} stated")
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the layout's DEF, for the die size")
    parser.add_argument("drc_dirs", nargs="+",
                        help="drc folders of sign-off runs, or lists saved by --list")
    parser.add_argument("--require-all", action="store_true",
                        help="fail unless every window is covered")
    parser.add_argument("--list", action="store_true",
                        help="print each folder's windows as column,row")
    parser.add_argument("--require", metavar="FILE",
                        help="fail unless the windows that flow/changed_windows.py or "
                             "flow/eco_windows.py wrote to FILE are covered (the others are not required)")
    parser.add_argument("--require-undrawn", metavar="LIST", action="append",
                        help="with --require: fail unless the windows that the saved lists given so (once "
                             "each), the draws of an earlier stage of the same layout, never drew are covered "
                             "as well")
    parser.add_argument("--map", action="store_true",
                        help="print the die's windows, north row first, with the "
                             "number of runs that drew each (+ for over 9, . for none)")
    arguments = parser.parse_args()

    width, height = die_size(arguments.def_file)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    covered = {}
    for folder in arguments.drc_dirs:
        if folder.endswith(".txt"):
            windows = read_list(folder, columns, rows)
        else:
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
    if arguments.map:
        for row in reversed(range(rows)):
            counts = [sum((column, row) in windows for windows in covered.values())
                      for column in range(columns)]
            print(f"{row:3d} " + "".join("." if n == 0 else str(n) if n < 10 else "+"
                                          for n in counts))
    if missing:
        print("missing: " + " ".join(f"{c},{r}" for c, r in missing))
    if arguments.require_all and missing:
        sys.exit(f"{len(missing)} windows never drawn")
    if arguments.require_undrawn and not arguments.require:
        sys.exit("--require-undrawn needs --require")
    if arguments.require:
        required = read_required(arguments.require, columns, rows)
        what = arguments.require
        if arguments.require_undrawn:
            earlier = set().union(*(read_list(path, columns, rows) for path in arguments.require_undrawn))
            undrawn = set((c, r) for c in range(columns) for r in range(rows)) - earlier
            print(f"{len(undrawn)} windows that the {len(arguments.require_undrawn)} earlier lists never drew")
            required |= undrawn
            what += " and the windows never drawn before"
        left = sorted(required - union)
        print(f"required {len(required)} windows of {what}, "
              f"{len(required) - len(left)} covered")
        if left:
            sys.exit(f"{len(left)} required windows never drawn: "
                     + " ".join(f"{c},{r}" for c, r in left))


if __name__ == "__main__":
    main()
