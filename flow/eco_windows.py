#!/usr/bin/env python3
"""What a functional ECO changed between two DEFs, and the DRC windows it can touch.

Compares every component and the wiring of every net. It fails if a
component of the start moved or turned, if the die, rows, pins or special
nets differ, or if a line can't be read. It prints the components added,
removed and resized, the nets whose wiring changed (from a diff of all
wiring, not from the patch), and every window of the drc check's grid (the
one of flow/drc_windows.py) within HALO_UM of an added, removed or resized
cell or of a wire of a changed net, in either DEF. A cell counts as
WIDTH_UM x ROW_UM from its placed origin, wider than any standard cell.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0
HALO_UM = 1.0
WIDTH_UM = 6.0
ROW_UM = 0.27


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no {name} section")
    statements = [item.strip() for item in re.split(r";\s*\n", match.group(2)) if item.strip()]
    if len(statements) != int(match.group(1)):
        sys.exit(f"{path}: {len(statements)} {name} read, {match.group(1)} stated")
    return statements, text[:match.start()], text[match.end():]


def read(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (units and die):
        sys.exit(f"{path}: no units or die area")
    units = float(units.group(1))
    component_statements, head, _ = section(text, "COMPONENTS", path)
    components = {}
    for statement in component_statements:
        match = re.fullmatch(r"-\s+(\S+)\s+(\S+)\s+(.*)", statement, re.S)
        place = match and re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                    match.group(3))
        if not place:
            sys.exit(f"{path}: unparsed component: {statement[:120]}")
        components[match.group(1)] = (match.group(2), int(place.group(1)) / units,
                                      int(place.group(2)) / units, place.group(3))
    net_statements, _, _ = section(text, "NETS", path)
    nets = {}
    for statement in net_statements:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            sys.exit(f"{path}: unparsed net: {statement[:120]}")
        routing = statement.find("+ ROUTED")
        nets[match.group(1)] = (statement[:routing] if routing >= 0 else statement,
                                statement[routing:] if routing >= 0 else "")
    special, _, _ = section(text, "SPECIALNETS", path)
    pins, _, _ = section(text, "PINS", path)
    width = int(die.group(3)) / units
    height = int(die.group(4)) / units
    return dict(units=units, components=components, nets=nets, special=special, pins=pins,
                head=head, width=width, height=height)


def wire_boxes(routing, units):
    # Segments between the points of each ROUTED or NEW path, and each via's point
    boxes = []
    for path in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        points = []
        x = y = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            if not all(re.fullmatch(r"-?\d+|\*", value) for value in match.groups()):
                sys.exit(f"unparsed wire point: {match.group(0)}")
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            if x is None or y is None:
                sys.exit(f"unparsed wire point: {path[:120]}")
            points.append((x / units, y / units))
        if not points and path.strip():
            sys.exit(f"unparsed wire: {path[:120]}")
        for index, point in enumerate(points):
            other = points[index + 1] if index + 1 < len(points) else point
            boxes.append((min(point[0], other[0]), min(point[1], other[1]),
                          max(point[0], other[0]), max(point[1], other[1])))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the start")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--nets", help="file to list the nets whose wiring changed")
    parser.add_argument("--windows", help="file to write the windows to, as flow/drc_windows.py --require reads them")
    arguments = parser.parse_args()

    before = read(arguments.before)
    after = read(arguments.after)
    for key in ("width", "height", "special", "pins", "units"):
        if before[key] != after[key]:
            sys.exit(f"the DEFs differ in {key}")
    rows_before = re.findall(r"^ROW .*$", before["head"], re.M)
    if rows_before != re.findall(r"^ROW .*$", after["head"], re.M):
        sys.exit("the rows differ")

    columns = math.ceil(before["width"] / WINDOW_UM)
    rows = math.ceil(before["height"] / WINDOW_UM)
    column_um = before["width"] / columns
    row_um = before["height"] / rows
    windows = set()

    def mark(x0, y0, x1, y1):
        for column in range(int((x0 - HALO_UM) // column_um), int((x1 + HALO_UM) // column_um) + 1):
            for row in range(int((y0 - HALO_UM) // row_um), int((y1 + HALO_UM) // row_um) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    windows.add((column, row))

    added, removed, resized = [], [], []
    for name, (master, x, y, orient) in before["components"].items():
        if name not in after["components"]:
            removed.append((name, master))
            mark(x, y, x + WIDTH_UM, y + ROW_UM)
            continue
        master_after, x_after, y_after, orient_after = after["components"][name]
        if (x, y, orient) != (x_after, y_after, orient_after):
            sys.exit(f"{name} moved or turned")
        if master != master_after:
            resized.append((name, master, master_after))
            mark(x, y, x + WIDTH_UM, y + ROW_UM)
    for name, (master, x, y, orient) in after["components"].items():
        if name not in before["components"]:
            added.append((name, master))
            mark(x, y, x + WIDTH_UM, y + ROW_UM)

    rewired = []
    for name in sorted(set(before["nets"]) | set(after["nets"])):
        old = before["nets"].get(name, ("", ""))
        new = after["nets"].get(name, ("", ""))
        if old[1] == new[1]:
            continue
        rewired.append(name)
        for routing in (old[1], new[1]):
            for box in wire_boxes(routing, before["units"]):
                mark(*box)

    def is_fill(master):
        return master.startswith("FILLER")

    print(f"cells added: {sum(not is_fill(m) for _, m in added)}, fillers added: {sum(is_fill(m) for _, m in added)}")
    print(f"cells removed: {sum(not is_fill(m) for _, m in removed)}, fillers removed: "
          f"{sum(is_fill(m) for _, m in removed)}")
    print(f"cells resized: {len(resized)}")
    print(f"nets whose wiring changed: {len(rewired)}")
    print(f"windows: {len(windows)} of {columns * rows}")
    print("  " + " ".join(f"{c},{r}" for c, r in sorted(windows)))
    if arguments.windows:
        with open(arguments.windows, "w") as handle:
            handle.write(f"changed: {len(added)} cells and fillers added, {len(removed)} removed, {len(resized)} "
                         f"resized, {len(rewired)} nets rewired, {len(windows)} windows of {columns * rows}\n")
            handle.write("  " + " ".join(f"{c},{r}" for c, r in sorted(windows)) + "\n")
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            handle.write(f"# Nets whose wiring differs between {arguments.before} and {arguments.after},\n"
                         f"# written by flow/eco_windows.py from a comparison of every net's wiring\n")
            for name in rewired:
                handle.write(name + "\n")


if __name__ == "__main__":
    main()
