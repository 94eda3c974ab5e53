#!/usr/bin/env python3
"""Main figures of the SS and FF timing models, as the table in the integration notes."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import ViewError, liberty_cell  # noqa: E402

SCALE = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}


def picoseconds(path, time_unit):
    match = re.fullmatch(r"\s*(\d*\.?\d+)\s*(fs|ps|ns|us)\s*", time_unit)
    if not match:
        raise ViewError(f"{path}: cannot read the time unit '{time_unit}'")
    return float(match.group(1)) * SCALE[match.group(2)]


def first_point(rows):
    first = rows[0]
    return first[0] if isinstance(first, list) else first


class Model:
    def __init__(self, path, top):
        self.path = path
        time_unit, _, self.ports, self.arcs = liberty_cell(path, top)
        self.scale = picoseconds(path, time_unit)

    def values(self, pin, related, kind, tables):
        found = []
        for table in tables:
            key = ((pin, related, kind, "late"), table)
            if key not in self.arcs:
                raise ViewError(f"{self.path}: pin {pin} has no {kind} {table} table")
            _, rows = self.arcs[key]
            found.append(first_point(rows) * self.scale)
        return found

    def pins(self, prefix, direction):
        names = sorted(name for name, way in self.ports.items() if name.startswith(prefix) and way == direction)
        if not names:
            raise ViewError(f"{self.path}: no {direction} named {prefix}*")
        return names

    def latest(self, names, kind, tables):
        return max(value for name in names for value in self.values(name, "clk", kind, tables))


DELAY = ("cell_rise", "cell_fall")
CONSTRAINT = ("rise_constraint", "fall_constraint")


def whole(value):
    return int(math.floor(value + 0.5))


def figures(model):
    earliest = min(model.values("clk", "", "min_clock_tree_path", DELAY))
    latest = max(model.values("clk", "", "max_clock_tree_path", DELAY))
    period = max(model.values("clk", "clk", "minimum_period", CONSTRAINT))
    outputs = model.pins("out_", "output")
    inputs = model.pins("in_", "input")
    setup = max(model.values("out_ready", "clk", "setup_rising", CONSTRAINT))
    hold = max(model.values("out_ready", "clk", "hold_rising", CONSTRAINT))
    return [
        f"{whole(earliest)}-{whole(latest)} ps",
        f"{whole(period)} ps",
        f"{whole(model.latest(outputs, 'rising_edge', DELAY))} ps",
        f"{whole(model.latest(['in_ready'], 'rising_edge', DELAY))} ps",
        f"{whole(model.latest(inputs, 'setup_rising', CONSTRAINT))} ps",
        f"{whole(model.latest(inputs, 'hold_rising', CONSTRAINT))} ps",
        f"{whole(setup)}, {whole(hold)} ps",
    ]


LABELS = (
    "``clk`` to the registers",
    "Minimum period",
    "``clk`` to ``out_*``, latest",
    "``clk`` to ``in_ready``, latest",
    "Setup at ``in_*``, largest",
    "Hold at ``in_*``, largest",
    "Setup and hold at ``out_ready``",
)


def table(rows):
    widths = [34, 11, 11]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(("Figure", "SS", "FF")), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="garcinia_ntt")
    parser.add_argument("slow", help="Liberty model at SS")
    parser.add_argument("fast", help="Liberty model at FF")
    arguments = parser.parse_args()

    try:
        slow = figures(Model(arguments.slow, arguments.top))
        fast = figures(Model(arguments.fast, arguments.top))
    except (OSError, ViewError, ValueError, IndexError, KeyError) as error:
        print(f"view figures: {error}", file=sys.stderr)
        return 1

    print(f".. Figures of {arguments.slow} (SS) and {arguments.fast} (FF)")
    print()
    for line in table(list(zip(LABELS, slow, fast))):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
